# srr_rx

srr_rx is the 802.15.4z LRP secure-ranging receiver baseband of a UWB access-control SoC. It derotates four complex samples a cycle from the AFE front end with an NCO, correlates them in 24 lanes against a ternary template expanded from the chip's keystream, folds each sub-burst into six 256x32 SRAMs, and releases a timestamp only when its consistency check finds no early-energy injection or timing spread; otherwise a reject code leaves. It is hardened flat on IHP SG13G2 at 137.0 MHz, with a configuration ring on its own 20 MHz clock.

**Status: not signed off.** On the routed block of run route-final, sign-off's timing, layout and decks groups all pass (setup +0.441 ns, hold +0.028 ns, DRC and LVS clean); its function and logic groups were last run whole on route-margin, where they passed. No whole run has been made on route-final yet, and the floorplan is not yet moved to the outline derived at freeze (signoff/pending). The RTL is frozen at commit 35cc7f6.

![Routed srr_rx](doc/figures/routed.png)

Routed layout of run route-margin (flow of commit 381ca7d): the six SRAMs in two rows at the north-east, the lane strip below them from group 5 at the west to group 0 at the east, and the wide interfaces on the south edge.

## Targets

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sample rate | 548 MS/s in real time | 548.02 MS/s | bench workload, route-margin whole run |
| Drain and fold of a sub-burst | at most 80 cycles | 53 cycles | bench workload (fold_max) |
| Result latency | at most 400 cycles | 243 cycles | bench runs |
| Setup, slow corner, both modes | met | +0.523 ns func, +4.438 ns shift | route-margin, sign-off |
| Hold, slow and fast, both modes | met | +0.023 ns (func and shift, fast) | route-margin, sign-off |
| Enable and broadcast paths, own groups, no exception | reported | enable +3.145 ns, broadcast +5.657 ns at placement; no exception covers them | make check-enable-report on place-24 |
| Flops behind clock gates | at least 85% | 97.5% (3,906 of 4,007) | make check-gating on the synthesized netlist |
| Static IR drop | at most 3% per rail | 0.055% (0.66 mV) | route-margin, sign-off |
| Slew, capacitance, fanout | within limits | met (route-margin had 8 SRAM pins over slew and one clock buffer at fanout 16) | route-final, sign-off timing group |
| DRC and LVS | clean | 0 markers (kit's main rules; the extra rules left out, as at a release over 10,000 cells), LVS clean | route-margin, sign-off |
| Placed cells | about 31,000 | 33,450 | route-margin, sign-off |
| Utilization | 52% sets the outline | 56.4% of the estimate's core; the freeze outline is 1,631 x 1,019 um (pending) | route-margin |
| Coverage, mutants | 90%; 85% and 70% | 100% lines, 97.7% branches; 29 of 30, 19 of 20 (one control survivor to test) | route-margin, sign-off |
| Scan | 8 chains, every flop | 8 chains of 500 or 501 flops, shifted through | make check-scan on route-margin's netlist |
| Sign-off | SIGNOFF PASS | route-margin whole run: FAIL on electrical only (runs/signoff.csv); route-final: timing, layout and decks pass | route-margin, route-final |

Power on the workload is 26.3 mW at the typical corner. Every figure in this table and in runs/ names the run that made it; runs/README.rst has the table of runs.

## Using it

```
make test          # what CI runs: model tests, case check, bench with coverage and mutants,
                   # flow through placement with its checks and the early sign-off run, own checks
make bench         # the testbench runs through signoff
make place         # synthesis, floorplan and placement into build/flow
make gds           # clock tree, routing, final database and GDS
make handoff       # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode into build/handoff
make signoff       # the whole sign-off run (about 15 minutes on the routed block)
make check-scan    # scan shift simulation on the final netlist
```

The project needs the machine's tools: the `signoff` command (the sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 (standard library only). `build/` is the work folder; every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and its unit tests |
| tests/ | the case generator and its generated cases (tests/cases/), the bad inputs of the own checks, the four-state reset bench |
| flow/ | constraints, ORFS configuration and hook scripts |
| scripts/ | the project's own checks and the test entry |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, verification |
| runs/ | the table of runs, a record of each, and the recorded sign-off figures |
