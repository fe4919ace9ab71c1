# srr_rx

srr_rx is the 802.15.4z LRP secure-ranging receiver baseband of a UWB access-control SoC. It derotates four complex samples a cycle from the AFE front end with an NCO, correlates them in 24 lanes against a ternary template expanded from the chip's keystream, folds each sub-burst into six 256x32 SRAMs, and releases a timestamp only when its consistency check finds no early-energy injection or timing spread; otherwise a reject code leaves. It is hardened flat on IHP SG13G2 at 137.0 MHz, with a configuration ring on its own 20 MHz clock.

**Status: release 1.5 is signed off. The whole sign-off run of run port-mend gave SIGNOFF PASS with its figures recorded in runs/signoff.csv, and every own script passed (runs/port_mend.rst). Run release-1.5 rebuilt the same database byte for byte with ``make signoff`` from a clean checkout of commit 1187e38, which gave SIGNOFF PASS with the record check, every own script, ``signoff run --release``, the hand-off views and their checks (runs/release_1_5.rst).** Release 1.5 mends three defects that releases 1.3 and 1.4 showed at the ports, and carries release 1.4's SATURATED code in its RTL, so it is a new layout from the corrected RTL rather than an ECO.

| Placement by unit | Routed |
|---|---|
| ![Placement of srr_rx by unit](doc/figures/placed.png) | ![Routed srr_rx](doc/figures/routed.png) |

Run port-mend: the six SRAMs in two rows at the north-east with their read registers in the rows below their pins, the six lane groups below them in two rows from group 5 at the west to group 0 at the east, the fold and the check between the lanes and the SRAMs, the configuration ring in a block at the west edge beside its pins, input conditioning around it at the south-west, and the keystream, sequencer and result along the middle of the south edge, where every wide interface sits. Decap cells fill the rows' gaps, which is why the routed picture is blue.

## Targets

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sample rate | 548 MS/s in real time | 548.02 MS/s | bench workload, sustained, in port-mend's sign-off run |
| Drain and fold of a sub-burst | at most 80 cycles | 53 cycles | bench workload (fold_max read through the ring), port-mend |
| Result latency | at most 400 cycles | 243 cycles, the largest over every measurement of the twelve runs, valid gaps after the last lane group included (the gaps run's 776-cycle gap: 135 cycles) | bench, port-mend |
| Workload power (goal of release 1.3) | at most 23.0 mW, typical corner | 20.46 mW (clock network 7.20, registers 8.73, logic 3.77, SRAMs 0.75) on the sustained workload; 19.66 mW in release 1.3 on the workload that paused between measurements | port-mend, sign-off |
| Setup, slow corner, both modes | met | +0.645 ns func, +23.131 ns shift (the reset pins' recovery in shift +4.195 ns) | port-mend, sign-off |
| Hold, slow and fast, both modes | met | +0.049 ns (fast, func and shift), +0.170 ns (slow) | port-mend, sign-off |
| Enable and broadcast paths, own groups, no exception | reported | enable (from smp_valid_q, fifo_ne_q and flush_q) +2.116 ns, broadcast +5.340 ns, lane broadcast +2.033 ns at slow; hold +0.152, +0.286 and +0.174 ns at fast; no exception covers them | make check-enable-report on port-mend with sign-off's parasitics |
| Flops behind clock gates | at least 85% | 97.3% (3,938 of 4,049) on the synthesized and on the final netlist | make check-gating and check-gating-final, port-mend |
| Static IR drop | at most 3% per rail | 0.067% (0.81 mV), fed at rows every 150 um | port-mend, sign-off |
| Slew, capacitance, fanout | within limits | met; worst SRAM clock pin slew 0.263 ns of 0.595 at the slow corner (COH), worst capacitance 292.2 fF of 300 on the fold's raw_word[16], worst clock slew at the registers 101 ps of 150 | port-mend, sign-off |
| DRC and LVS | clean | 0 markers with the kit's main rules on the filled GDS, LVS clean | port-mend, sign-off |
| Die area (outline at RTL freeze) | at most 1,705,000 um2 | 1,704,712 um2 (1,645.92 x 1,035.72 um) | port-mend, sign-off |
| Placed cells | about 31,000 | 34,355 (27,809 logic cells without buffers and ties), and 48,561 decap cells | port-mend |
| Utilization | 52% sets the outline | 51.3% of a 1,630.56 x 1,020.60 um core | port-mend, sign-off |
| Coverage, mutants | 90%; 85% and 70% | 100% lines, 97.8% branches; 28 of 30, 19 of 20 (survivors below) | port-mend, sign-off |
| Scan | 8 chains, every flop | 8 chains of 4,049 flops, shifted through, each ending on a register with a reset | make check-scan and check-xprop, port-mend |
| Sign-off | SIGNOFF PASS and the own scripts | SIGNOFF PASS, figures recorded, every own script | port-mend |

Power is sign-off's, on the bench's workload at the typical corner, without glitch power, since the activity comes from a simulation without cell delays. The workload now takes the next measurement's keystream as soon as ks_ready allows, where until release 1.4 it paused about ten ring cycles between measurements, so its activity is denser and its figure is not directly comparable with 19.66 mW. Every figure in this table and in runs/ names the run that made it; runs/README.rst has the table of runs. The SRAMs are black boxes to DRC and LVS, which check only their edges.

## Release 1.5

Release 1.5 is built from the main sources by ``make signoff``. Its RTL differs from release 1.3's in four points. The first is release 1.4's change, and each of the other three mends a defect, with a test in the bench that fails on release 1.4's RTL (commit 8ea6bc7) and passes on release 1.5's (doc/verification.rst):

- SATURATED (code 0x06) rejects a measurement whose energy peak E_max has saturated at 2^32 - 1. This is release 1.4's ECO, now in the RTL (case saturated).
- A clipped lane accumulator (design review DR23). Each lane keeps a clip flag, set by an add whose sum passes -8192 or 8191, which is drained with its tap. A measurement in which any lane clipped is rejected as SATURATED, in the same place of the priority. Case clipped: the review's input at the ports was accepted six taps early by release 1.4 and is now SATURATED.
- The status pair. The ring copied last_status and fold_max only while it saw the core idle, so a measurement that followed the last one within a few core cycles hid its pair. The core now flips a toggle whenever busy falls, and the ring copies on its change too. Run status_pair.
- A gap in smp_valid after the last group that reaches a lane held the final window in the pipeline, and a 776-cycle gap delayed the result 911 cycles after that group. en now runs through flush without sample groups, while the counters and the count-out of the final period still count groups only. Runs gaps, random, readout and saturated (gaps of 200 to 599 cycles after that group).

The bench now judges every measurement's latency, gaps after the last lane group included, and the workload no longer waits for a ring capture before the next measurement. The change's review (doc/design_review.rst, release 1.5) found two faults that stay open: with ring_clk stopped while two measurements end, the ring can keep an older pair until the next end (DR27, medium), and a copy at a core reset's assertion or at ring_clk's restart can take a mix of two pairs (DR28, low). The interface specification states both.

Against release 1.4 (run eco-7), setup rose from +0.375 to +0.645 ns and hold from +0.044 to +0.049 ns, the placed cells from 34,068 to 34,355 and the registers from 4,009 to 4,049. The worst setup path is now the check's state register into early_energy[1], and the fill estimate (``make fill-estimate``, fill counted as grounded) takes it to +0.470 ns and leaves hold at +0.049 ns. The outline, the ports and the pin order file are as in release 1.4, and the hand-off views were written again from port-mend's database (``make -j4 handoff HANDOFF_RUN=port-mend``, four checks passed).

Still open:

- DR27 and DR28 above.
- Surviving mutants: 2 (group 3 reads its lanes' clip flags with drain_sel[0] inverted, which swaps two flags that only reach one OR per measurement, so no port can show it), 5 (extra ENG reads in a read-out, caught by make check-sram-access) and 98 (raw_row, masked by raw_enable). signoff's proof did not finish for 2.
- The worst capacitance is 292.2 fF of the 300 fF limit, on the fold's raw_word[16], which feeds the RAW SRAMs' inputs and the squarer.
- TopMetal2's global density minimum (TM2.c) cannot be met by the block, whose TopMetal2 belongs to the SoC; the SoC must draw it. The density and extra DRC rules were not run on port-mend.
- Sign-off's timing does not see the fill; the estimate above counts the fill as grounded.
- What no run covers is listed in the verification note (not covered) and the integration notes (known limits): the kit's extra DRC rules and density rules run only outside the release bars, static IR drop only, capture mode not timed, survivor 98 shown equal at every pin by simulation rather than proved, and the decap capacitance resting on our own simulation.
- Assumptions: the SoC feeds the supplies from TopMetal2 rows every 150 um, draws TopMetal2 fill over the block, drives core_clk at least three times faster than ring_clk, and restarts the keystream at a measurement boundary after a core reset.

## Earlier releases

- Release 1.4 (run release-1.4b) is ECO 1 on release 1.3's routed database, which rejects a saturated peak with code 0x06. Its patch and scripts (eco/, flow/eco.mk, flow/eco_plan.py, flow/eco.tcl, flow/eco_picture.tcl and signoff/srr_rx_eco1.toml) stay in the tree outside the build and CI, and run at commit 1882283, where ``make signoff`` builds release 1.3 and the ECO (eco/README.rst, runs/eco_stage.rst, runs/release_1_4b.rst).
- Release 1.3 is commit 4cfa519 (runs/release_1_3.rst), release 1.2 commit 7ba29a1 (runs/release_1_2.rst) and release 1.0 commit 548418b; each stays buildable from its commit. Release 1.1 (commit d866c24) is withdrawn, because one of its scan outputs was unknown after reset (runs/release_1_1.rst).

The hand-off views (``make -j4 handoff HANDOFF_RUN=name``, into build/handoff/views) hold the GDS with its fill, the abstract LEF, Liberty in func at the slow, typical and fast corners and in shift at the slow and fast corners, the Verilog and CDL netlists, SPEF at three corners, the SDC of each mode, the input transitions, the pin order, the enable and broadcast report, the reference model, the IR-drop feed points and a manifest with every file's sha256, the commit, the run and each check's verdict. make then checks the Liberty views against flat timing and for their pin limits, the LEF against the GDS, the pin order and the clocks, and the netlist against the RTL. The integration notes describe the views. The project needs the `signoff` command and the machine's tools listed under Using it.

## Using it

```
make test              # what CI runs: model tests, case check, bench with coverage and mutants,
                       # flow through placement with its checks and the early sign-off run, own checks
make bench             # the testbench runs through signoff
make bench-ring-length-bad  # the testbench on a copy whose ring is one bit longer, which must fail
make bench-sample-lost-code-bad  # the testbench on a copy that reports SAMPLE_LOST as 0x07, which must fail
make place             # synthesis, floorplan and placement into build/flow
make gds               # clock tree, routing, final database and the GDS with its density fill
make signoff           # the block to GDS, the whole sign-off run, the own scripts and the reports
                       # (SIGNOFF_RECORD=--record writes the run's figures into runs/signoff.csv)
make -j4 handoff HANDOFF_RUN=name   # hand-off views, their manifest and their checks into build/handoff
make -j4 handoff-bad   # each check of the views fed its bad input, after make handoff
make paths-report      # worst paths and the setup-slack histogram on sign-off's parasitics
make sram-report       # loads, slews, slacks, buffers and register distances at each SRAM's pins
make ports-report      # each port's first cell, its distance from the pin and the port net, against the bound
make fill-estimate     # the density fill's capacitance added to sign-off's SPEF, and the slack with it
make power-report      # power map of a sign-off run by group, unit, clock gate, tree part and SRAM
make power-estimate    # a flow stage's power on a sign-off run's activity (POWER_STAGE, POWER_ACTIVITY)
make check-span        # the sample span against the sequencer's state in the bench's runs
make check-sram-access # every SRAM access against the specification's schedule in the bench's runs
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
| tests/ | the case generator and its generated cases (tests/cases/), the bad inputs of the own checks, faults in the ring's length and in the SAMPLE_LOST code that the bench must reject, the four-state reset bench, and the wrappers that run the testbench beside a checker (span, SRAM access, power map) |
| flow/ | constraints, ORFS configuration and hook scripts |
| scripts/ | the project's own checks and the test entry |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, verification |
| eco/ | ECO 1 of release 1.4 (patch, fix module and notes), outside the build from release 1.5 on |
| runs/ | the table of runs, a record of each, and the recorded sign-off figures |
