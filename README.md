# srr_rx

srr_rx is the 802.15.4z LRP secure-ranging receiver baseband of a UWB access-control SoC. It derotates four complex samples a cycle from the AFE front end with an NCO, correlates them in 24 lanes against a ternary template expanded from the chip's keystream, folds each sub-burst into six 256x32 SRAMs, and releases a timestamp only when its consistency check finds no early-energy injection or timing spread; otherwise a reject code leaves. It is hardened flat on IHP SG13G2 at 137.0 MHz, with a configuration ring on its own 20 MHz clock.

**Status: signed off.** `make signoff` on a clean checkout of commit f354a20 built the block from synthesis to GDS, gave SIGNOFF PASS, and the project's own scripts (floorplan targets, scan shift, four-state reset, gating share, enable and broadcast report) passed on it (run release). Its figures equal those of run route-cap, which recorded them, and the release bars (`signoff run --release`) pass on the same database. The RTL is frozen at commit 35cc7f6.

![Routed srr_rx](doc/figures/routed.png)

Routed layout of run route-cap: the six SRAMs in two rows at the north-east, the lane strip below them from group 5 at the west to group 0 at the east, and the wide interfaces on the south edge.

## Targets

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sample rate | 548 MS/s in real time | 548.02 MS/s | bench workload, route-cap whole run |
| Drain and fold of a sub-burst | at most 80 cycles | 53 cycles | bench workload (fold_max) |
| Result latency | at most 400 cycles | 243 cycles | bench runs |
| Setup, slow corner, both modes | met | +0.489 ns func, +4.253 ns shift | route-cap, sign-off |
| Hold, slow and fast, both modes | met | +0.043 ns (func and shift, fast) | route-cap, sign-off |
| Enable and broadcast paths, own groups, no exception | reported | enable +3.097 ns, broadcast +5.196 ns at slow; hold +0.217 and +0.286 ns at fast; no exception covers them | make check-enable-report on route-cap with sign-off's parasitics |
| Flops behind clock gates | at least 85% | 97.5% (3,906 of 4,007) | make check-gating on the synthesized netlist |
| Static IR drop | at most 3% per rail | 0.072% (0.86 mV) on VDD, fed at rows every 150 um | route-cap, sign-off |
| Slew, capacitance, fanout | within limits | met; worst SRAM output 49.4 fF of 64 | route-cap, sign-off |
| DRC and LVS | clean | 0 markers with the kit's main rules, and 0 with its extra rules in one run of their own; LVS clean | route-cap and release, sign-off |
| Placed cells | about 31,000 | 34,029 (27,541 logic cells without buffers and ties) | route-cap, sign-off |
| Utilization | 52% sets the outline | 52.4% of a 1,630.56 x 1,020.60 um core | route-cap, sign-off |
| Coverage, mutants | 90%; 85% and 70% | 100% lines, 97.7% branches; 29 of 30, 19 of 20 (both survivors change no output) | route-cap, sign-off |
| Scan | 8 chains, every flop | 8 chains of 500 or 501 flops, shifted through | make check-scan on route-cap's netlist |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, repeated by `make signoff` from a clean checkout (runs/signoff.csv) | route-cap, release |

Power on the workload is 27.1 mW at the typical corner. Every figure in this table and in runs/ names the run that made it; runs/README.rst has the table of runs. The SRAMs are black boxes to DRC and LVS, which check only their edges.

## Using it

```
make test          # what CI runs: model tests, case check, bench with coverage and mutants,
                   # flow through placement with its checks and the early sign-off run, own checks
make bench         # the testbench runs through signoff
make place         # synthesis, floorplan and placement into build/flow
make gds           # clock tree, routing, final database and GDS
make handoff       # GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode into build/handoff
make signoff       # the block to GDS, the whole sign-off run and the own scripts (47 minutes at 8 threads)
make check-scan    # scan shift simulation on the final netlist
make power-sources # IR-drop feed points from the routed database into signoff/srr_rx.power.toml
make figure        # the README picture from the routed database
```

The project needs the machine's tools: the `signoff` command (the sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick (for the README picture) and Python 3 (standard library only). `build/` is the work folder; every result is rebuilt from the committed files.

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
