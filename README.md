# srr_rx

srr_rx is the 802.15.4z LRP secure-ranging receiver baseband of a UWB access-control SoC. It derotates four complex samples a cycle from the AFE front end with an NCO, correlates them in 24 lanes against a ternary template expanded from the chip's keystream, folds each sub-burst into six 256x32 SRAMs, and releases a timestamp only when its consistency check finds no early-energy injection or timing spread; otherwise a reject code leaves. It is hardened flat on IHP SG13G2 at 137.0 MHz, with a configuration ring on its own 20 MHz clock.

**Status: signed off, released as 1.0.** The whole sign-off run of run route-read (commit 21c8d71) gave SIGNOFF PASS, its figures are recorded in runs/signoff.csv, and the project's own scripts (floorplan targets, scan shift, four-state reset, gating share, enable and broadcast report) pass on it. Run release-1.0 rebuilt it from a clean checkout of commit 548418b with the same figures. The RTL is frozen at commit 35cc7f6.

| Placement by unit | Routed |
|---|---|
| ![Placement of srr_rx by unit](doc/figures/placed.png) | ![Routed srr_rx](doc/figures/routed.png) |

Run route-read: the six SRAMs in two rows at the north-east with their read registers in the rows below their pins, the six lane groups below them, input conditioning at the south-west, the keystream and the result along the middle of the south edge, and every wide interface on that edge.

## Targets

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sample rate | 548 MS/s in real time | 548.02 MS/s | bench workload in route-read's whole run |
| Drain and fold of a sub-burst | at most 80 cycles | 53 cycles | bench workload (fold_max), route-read |
| Result latency | at most 400 cycles | 243 cycles | bench workload, route-read |
| Setup, slow corner, both modes | met | +0.596 ns func, +4.472 ns shift | route-read, sign-off |
| Hold, slow and fast, both modes | met | +0.027 ns (fast, func and shift), +0.222 ns (slow) | route-read, sign-off |
| Enable and broadcast paths, own groups, no exception | reported | enable +2.554 ns, broadcast +5.404 ns, lane broadcast +2.354 ns at slow; hold +0.156, +0.281 and +0.238 ns at fast; no exception covers them | make check-enable-report on route-read with sign-off's parasitics |
| Flops behind clock gates | at least 85% | 97.5% (3,906 of 4,007) on the synthesized and on the final netlist | make check-gating and check-gating-final, route-read |
| Static IR drop | at most 3% per rail | 0.077% (0.93 mV), fed at rows every 150 um | route-read, sign-off |
| Slew, capacitance, fanout | within limits | met; worst SRAM output 11.5 fF of 64, worst SRAM input slew 0.103 ns of 0.595 | route-read, sign-off and make sram-report |
| DRC and LVS | clean | 0 markers with the kit's main rules, LVS clean; 0 markers with the main and extra rules together (862 rules) in a run of their own; density not checked | route-read, sign-off |
| Die area (outline at RTL freeze) | at most 1,705,000 um2 | 1,704,712 um2 (1,645.92 x 1,035.72 um) | route-read, sign-off |
| Placed cells | about 31,000 | 33,820 (27,541 logic cells without buffers and ties), and 13,125 decap cells | route-read, sign-off |
| Utilization | 52% sets the outline | 52.2% of a 1,630.56 x 1,020.60 um core | route-read, sign-off |
| Coverage, mutants | 90%; 85% and 70% | 100% lines, 97.7% branches; 29 of 30, 19 of 20 (both survivors argued, not proved, to change no output) | route-read, sign-off |
| Scan | 8 chains, every flop | 8 chains of 500 or 501 flops, shifted through | make check-scan on route-read's netlist |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (runs/signoff.csv), and the release bars | route-read, repeated by release-1.0 |

Power on the workload is 27.2 mW at the typical corner (route-read, sign-off), without glitch power, since the activity comes from a simulation without cell delays. Every figure in this table and in runs/ names the run that made it; runs/README.rst has the table of runs. The SRAMs are black boxes to DRC and LVS, which check only their edges.

## Release 1.0

Release 1.0 is commit 548418b. A clean clone of it with an empty build folder was built and judged in run release-1.0 (runs/release_1_0.rst): ``make signoff`` gave SIGNOFF PASS with the record check equal to route-read's figures, ``make handoff`` wrote the views and their checks passed, ``signoff run --release`` passed on the same database, and ``.ci/run`` passed. Every figure in the targets table above is route-read's, and release-1.0 repeated each one. Later commits change documents, and move the two reports' shared session setup into flow/report_session.tcl with identical reports.

- Closed: every target in the table, at the requirements' values, with the die inside the outline set at RTL freeze.
- Open: nothing in signoff/pending. What no run covers is listed in the verification note (not covered) and the integration notes (known limits): the kit's extra DRC rules run only outside the release bars (0 markers on route-read's GDS in a run of their own), no density check, static IR drop only, capture mode not timed, the two surviving mutants argued rather than proved, the ring_clk root buffer moved away from its pin in the clock-tree stage, and the decap capacitance resting on our own simulation.
- Assumptions: the SoC feeds the supplies from TopMetal2 rows every 150 um, draws the density fill over the block, drives core_clk at least three times faster than ring_clk, and restarts the keystream at a measurement boundary after a core reset.
- Hand-off views: ``make -j4 handoff HANDOFF_RUN=release-1.0`` on the signed-off database writes into build/handoff/views the GDS, the abstract LEF, Liberty in func at the slow, typical and fast corners and in shift at the slow and fast corners, the Verilog and CDL netlists, SPEF at three corners, the SDC of each mode, the pin order, the enable and broadcast report, the reference model, the IR-drop feed points and a manifest with every file's sha256, the commit and the run. It then checks the Liberty views against flat timing, the LEF against the GDS and the pin order, and the netlist against the RTL. The integration notes describe the views.
- Tools: the project needs the `signoff` command and the machine's tools listed under Using it.

## Using it

```
make test              # what CI runs: model tests, case check, bench with coverage and mutants,
                       # flow through placement with its checks and the early sign-off run, own checks
make bench             # the testbench runs through signoff
make place             # synthesis, floorplan and placement into build/flow
make gds               # clock tree, routing, final database and GDS
make signoff           # the block to GDS, the whole sign-off run, the own scripts and the reports
make -j4 handoff HANDOFF_RUN=name   # hand-off views, their manifest and their checks into build/handoff
make -j4 handoff-bad   # each check of the views fed its bad input, after make handoff
make paths-report      # worst paths and the setup-slack histogram on sign-off's parasitics
make sram-report       # loads, slews, slacks, buffers and register distances at each SRAM's pins
make check-scan        # scan shift simulation on the final netlist
make power-sources     # IR-drop feed points from the routed database into signoff/srr_rx.power.toml
make figure figure-place            # the two pictures above from the routed database
make decap-capacitance # the kit's decap cells simulated with its device models
```

The project needs the machine's tools: the `signoff` command (the sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ngspice, ImageMagick (for the pictures) and Python 3 (standard library only). `build/` is the work folder; every result is rebuilt from the committed files.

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
