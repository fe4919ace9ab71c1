# srr_rx

srr_rx is the 802.15.4z LRP secure-ranging receiver baseband of a UWB access-control SoC. It derotates four complex samples a cycle from the AFE front end with an NCO, correlates them in 24 lanes against a ternary template expanded from the chip's keystream, folds each sub-burst into six 256x32 SRAMs, and releases a timestamp only when its consistency check finds no early-energy injection or timing spread; otherwise a reject code leaves. It is hardened flat on IHP SG13G2 at 137.0 MHz, with a configuration ring on its own 20 MHz clock.

**Status: not signed off.** The design is placed; the clock tree, routing and the whole sign-off run are the next work (signoff/pending).

![Placed srr_rx, lane groups coloured](doc/figures/placed_lanes24.png)

Placed layout of run place-24 (commit 5ae61c5): six SRAMs at the north-east, the lane strip below them with group 5 at the west and group 0 at the east.

## Targets

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sample rate | 548 MS/s in real time | 548.02 MS/s | bench workload, commit 35cc7f6 |
| Drain and fold of a sub-burst | at most 80 cycles | 53 cycles | bench workload (fold_max), commit 35cc7f6 |
| Result latency | at most 400 cycles | 243 cycles | bench runs, commit 35cc7f6 |
| Setup, slow corner, both modes | met | +0.298 ns at placement, ideal clocks, func | place-24 (runs/place_lanes24.rst) |
| Hold, slow and fast, both modes | met | not yet run | |
| Enable and broadcast paths, own groups, no exception | reported | enable +3.145 ns, broadcast +5.657 ns at placement | place-24 |
| Flops behind clock gates | at least 85% | about 97% by unit at RTL; the netlist script is pending | RTL synthesis of each unit |
| Static IR drop | at most 3% per rail | 0.67% VDD, 0.55% VSS (estimate at placement) | place-24 |
| Placed cells | about 31,000 | 30,938 before the clock tree | place-24 |
| Utilization | 52% | 52.1% at placement | place-24 |
| Sign-off | SIGNOFF PASS | not run | |

## Using it

```
make test          # what CI runs: model tests, case check, bench with mutants, flow through placement
make bench         # the testbench runs through signoff
make place         # synthesis, floorplan and placement into build/flow
make signoff       # the whole sign-off run (hours)
```

The project needs the machine's tools: the `signoff` command (the sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 (standard library only). `build/` is the work folder; every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and its unit tests |
| tests/ | the case generator and its generated cases (tests/cases/), the floorplan check's bad case |
| flow/ | constraints, ORFS configuration and hook scripts |
| scripts/ | the project's own checks and the test entry |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the table of runs and a record of each |
