# srr_rx

srr_rx is the 802.15.4z LRP secure-ranging receiver baseband of a UWB access-control SoC. It derotates four complex samples a cycle from the AFE front end with an NCO, correlates them in 24 lanes against a ternary template expanded from the chip's keystream, folds each sub-burst into six 256x32 SRAMs, and releases a timestamp only when its consistency check finds no early-energy injection or timing spread; otherwise a reject code leaves. It is hardened flat on IHP SG13G2 at 137.0 MHz, with a configuration ring on its own 20 MHz clock.

**Status: signed off and released as 1.2.** The whole sign-off run of run chain-end (commit 7ba29a1) gave SIGNOFF PASS on the filled GDS, with its figures recorded in runs/signoff.csv, and run release-1.2 repeated it from a clean checkout of that commit with the release bars, and the project's own scripts passed there (floorplan targets, scan shift, four-state reset on the RTL and on the final netlist, gating share, enable and broadcast report, port bound). Release 1.1 (commit d866c24) was not signed off, because its final netlist failed the four-state run (runs/release_1_1.rst); 1.2 carries everything 1.1 changed and the fix. The RTL is frozen at commit 35cc7f6.

| Placement by unit | Routed |
|---|---|
| ![Placement of srr_rx by unit](doc/figures/placed.png) | ![Routed srr_rx](doc/figures/routed.png) |

Run chain-end: the six SRAMs in two rows at the north-east with their read registers in the rows below their pins, the six lane groups below them, the configuration ring in a block at the west edge beside its pins, input conditioning around it at the south-west, the keystream and the result along the middle of the south edge, and every wide interface on that edge. Decap cells fill the rows' gaps, which is why the routed picture is blue.

## Targets

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sample rate | 548 MS/s in real time | 548.02 MS/s | bench workload in chain-end's whole run |
| Drain and fold of a sub-burst | at most 80 cycles | 53 cycles | bench workload (fold_max), chain-end |
| Result latency | at most 400 cycles | 243 cycles | bench workload, chain-end |
| Setup, slow corner, both modes | met | +0.572 ns func, +3.904 ns shift | chain-end, sign-off |
| Hold, slow and fast, both modes | met | +0.014 ns (fast, func and shift), +0.161 ns (slow) | chain-end, sign-off |
| Enable and broadcast paths, own groups, no exception | reported | enable +3.094 ns, broadcast +5.377 ns, lane broadcast +2.111 ns at slow; hold +0.120, +0.318 and +0.262 ns at fast; no exception covers them | make check-enable-report on chain-end with sign-off's parasitics |
| Flops behind clock gates | at least 85% | 97.5% (3,906 of 4,007) on the synthesized and on the final netlist | make check-gating and check-gating-final, release-1.2 |
| Static IR drop | at most 3% per rail | 0.073% (0.88 mV), fed at rows every 150 um | chain-end, sign-off |
| Slew, capacitance, fanout | within limits | met; worst SRAM output 11.9 fF of 64, worst SRAM pin slew 0.197 ns of 0.595 (a clock pin) | chain-end, sign-off |
| DRC and LVS | clean | 0 markers with the kit's main rules on the filled GDS, LVS clean; density and extra rules (862 rules) in a run of their own on chain-end's GDS: every rule passes but TopMetal2's global minimum, which belongs to the SoC (Activ 39.4%, Metal1 to Metal5 38.8 to 45.3%, TopMetal1 32.2%) | chain-end, sign-off |
| Die area (outline at RTL freeze) | at most 1,705,000 um2 | 1,704,712 um2 (1,645.92 x 1,035.72 um) | chain-end, sign-off |
| Placed cells | about 31,000 | 33,718 (27,541 logic cells without buffers and ties), and 48,175 decap cells | chain-end, sign-off |
| Utilization | 52% sets the outline | 52.2% of a 1,630.56 x 1,020.60 um core | chain-end, sign-off |
| Coverage, mutants | 90%; 85% and 70% | 100% lines, 97.7% branches; 29 of 30, 19 of 20 (both survivors argued, not proved, to change no output) | chain-end, sign-off |
| Scan | 8 chains, every flop | 8 chains, shifted through, each ending on a register with a reset | make check-scan and check-xprop in release-1.2 |
| Sign-off | SIGNOFF PASS and the own scripts | SIGNOFF PASS (runs/signoff.csv), the release bars and every own script | chain-end, repeated by release-1.2 |

Power on the workload is 27.05 mW at the typical corner (chain-end, sign-off), without glitch power, since the activity comes from a simulation without cell delays. Every figure in this table and in runs/ names the run that made it; runs/README.rst has the table of runs. The SRAMs are black boxes to DRC and LVS, which check only their edges.

## Release 1.2

Release 1.2 is commit 7ba29a1. A clean clone of it with an empty build folder was built and judged in run release-1.2 (runs/release_1_2.rst): ``make signoff`` gave SIGNOFF PASS with the record check equal to chain-end's figures, and every own script passed. ``make handoff`` wrote the views and all four checks passed, ``make handoff-bad`` rejected every bad input, ``signoff run --release`` passed on the same database, and ``.ci/run`` passed on a second clean clone.

Release 1.1 (commit d866c24, run release-1.1) is withdrawn. Its sign-off run passed, but in the four-state run of its final netlist scan_out[6] and scan_out[5] stayed unknown after reset, because scan chains 6 and 5 ended on shadow registers without a reset. Release 1.2 changes two flow scripts against it (runs/chain_end.rst):

- flow/scan_stitch.tcl ends each chain on a register with a reset.
- The last setup repair, at global route, keeps 0.5 ns instead of 0.1 ns. Sign-off had read the worst path 0.25 ns worse than the flow's estimate there, and the fill could take about 0.25 ns more from it (estimate). Setup rose from +0.172 to +0.572 ns, and hold is +0.014 ns.

What 1.1 and 1.2 changed against 1.0 (commit 548418b, route-read's design, which stays buildable from its commit):

- The configuration ring's registers sit in a block at the west edge beside the ring pins, found by their clock, and ring_clock_root is held at its pin through the clock-tree stage. ring_so's first cell is 12 um from its pin (1,078 um in 1.0), the ring_clk pin presents 18.1 fF (100.5 fF), and the ring ports' views match flat timing within 1 ps (17 ps). Every port's first cell lies within the flow's bound, 50 um and 15 fF for data and 25 um and 25 fF for clocks, which make ports-report checks (runs/ring_lift.rst).
- The ring's tree is delayed to the core_clk registers' mean for shift hold, and each SRAM input has a delay cell for hold.
- The LEF marks core_clk and ring_clk USE CLOCK, and every Liberty input carries max_transition, each with a check and a bad input in make handoff-bad.
- The block carries its own density fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1, drawn by make gds, and decap cells in every gap of the rows, so that Activ reaches the kit's minimum (runs/fill_density.rst). TopMetal2 stays the SoC's.
- Scan chains end on registers with a reset, and the last setup repair keeps 0.5 ns.
- Setup went from +0.596 ns (1.0) to +0.572 ns and hold from +0.027 to +0.014 ns.

Still open:

- TopMetal2's global density minimum (TM2.c) cannot be met by the block, whose TopMetal2 belongs to the SoC; the SoC must draw it.
- Sign-off's timing does not see the fill. Our estimate (make fill-estimate), which counts the fill as grounded, adds 25 pF at the slow corner and takes the worst setup path (the sequencer's state_q[0] into nco_q[15]) from +0.572 to +0.321 ns, with hold no worse (runs/chain_end.rst).
- What no run covers is listed in the verification note (not covered) and the integration notes (known limits): the kit's extra DRC rules and density rules run only outside the release bars, static IR drop only, capture mode not timed, the two surviving mutants argued rather than proved, and the decap capacitance resting on our own simulation.
- Assumptions: the SoC feeds the supplies from TopMetal2 rows every 150 um, draws TopMetal2 fill over the block, drives core_clk at least three times faster than ring_clk, and restarts the keystream at a measurement boundary after a core reset.

Later commits change only documents, run records, the pending list and the fill estimate (make fill-estimate), which the block's build does not use. Hand-off views: ``make -j4 handoff HANDOFF_RUN=release-1.2`` on the released database writes into build/handoff/views the GDS with its fill, the abstract LEF, Liberty in func at the slow, typical and fast corners and in shift at the slow and fast corners, the Verilog and CDL netlists, SPEF at three corners, the SDC of each mode, the input transitions, the pin order, the enable and broadcast report, the reference model, the IR-drop feed points and a manifest with every file's sha256, the commit, the run and each check's verdict. It then checks the Liberty views against flat timing and for their pin limits, the LEF against the GDS, the pin order and the clocks, and the netlist against the RTL. The integration notes describe the views. The project needs the `signoff` command and the machine's tools listed under Using it.

## Using it

```
make test              # what CI runs: model tests, case check, bench with coverage and mutants,
                       # flow through placement with its checks and the early sign-off run, own checks
make bench             # the testbench runs through signoff
make place             # synthesis, floorplan and placement into build/flow
make gds               # clock tree, routing, final database and the GDS with its density fill
make signoff           # the block to GDS, the whole sign-off run, the own scripts and the reports
make -j4 handoff HANDOFF_RUN=name   # hand-off views, their manifest and their checks into build/handoff
make -j4 handoff-bad   # each check of the views fed its bad input, after make handoff
make paths-report      # worst paths and the setup-slack histogram on sign-off's parasitics
make sram-report       # loads, slews, slacks, buffers and register distances at each SRAM's pins
make ports-report      # each port's first cell, its distance from the pin and the port net, against the bound
make fill-estimate     # the density fill's capacitance added to sign-off's SPEF, and the slack with it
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
