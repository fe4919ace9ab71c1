srr_rx integration notes
========================

srr_rx is a flat hard macro of 1,645.92 x 1,035.72 um on IHP SG13G2, closed at 137.0 MHz and released as 1.5. Release 1.5 is the design of run port-mend, a new layout from the RTL and flow of commit 9ddf653. Its whole sign-off run gave SIGNOFF PASS, and the project's own scripts passed. These notes give what the SoC top needs to place, supply, clock and test it. The ports and their protocols are in the interface specification, and the function is in the specification.

Every figure names its run. The figures below come from run port-mend, its sign-off run and the views that ``make -j4 handoff HANDOFF_RUN=port-mend`` wrote from its database. The views' manifest names commit 54c3fbf, marked dirty because the run's records were not yet committed (they are at commit 1187e38). That commit holds the RTL and flow of 9ddf653 with a later testbench. A few figures come from runs that port-mend did not repeat, and these name their own run.

Release 1.4 (commit 1882283), release 1.3 (commit 4cfa519), release 1.2 (commit 7ba29a1) and release 1.0 (commit 548418b) stay buildable from their commits. The views of each differ from the ones described here. Release 1.1 (commit d866c24) is withdrawn, because one of its scan outputs was unknown after reset.

Release 1.5
-----------

Release 1.5 mends three defects that releases 1.3 and 1.4 showed at the ports and carries release 1.4's SATURATED code in its RTL. The mends add registers in all 24 lanes, in the enable and in the ring, so the release is a new layout rather than an ECO on release 1.4's database. For the SoC it changes the following.

- Result code 0x06 SATURATED, which release 1.4 gave for an energy peak E_max saturated at 2^32 - 1, is now also given for a measurement in which a lane accumulator clipped (interface specification, result codes). last_status carries it too. Software that decodes the result word or the ring's last_status must know the code.
- The status pair (last_status and fold_max) now follows back-to-back measurements. Every capture that acts at the sixth rising ring_clk edge after a measurement's last beat or later reads that measurement's pair (interface specification, status fields). The rule needs ring_clk running from the last beat to the capture. If ring_clk stops while two or more measurements end, the ring can keep an older pair until it sees the core idle or the next measurement end (design review, DR27). A copy at a core reset's assertion or at ring_clk's restart can take a mix of two pairs, which one capture may read (DR28). Both are open and stated in the interface specification.
- A gap in smp_valid after the last sample group that reaches a lane no longer delays the result (interface specification, sample bus).
- The enable is now formed from three registers (smp_valid_q, fifo_ne_q and the sequencer's flush_q, which is high in flush). Its timing is unchanged in kind. It reaches every gated flop in one cycle and is reported in its own group, and no exception covers it (checks, below).
- The outline and the pin order file are unchanged, and so are the floorplan and pin scripts. Every view was written again from port-mend's database. The LEF and Liberty views were not compared with release 1.4's, because release 1.4's views were not rebuilt on this machine, so no list of changed arcs exists. The SDC views take u_front.u_delay_line.g_slot[4].slot_q[18] (core_clk) and u_ring.upd_data[79] (ring_clk) as reference registers, and the budgets are unchanged.

Release 1.4's ECO scripts (eco/, flow/eco.mk and signoff/srr_rx_eco1.toml) stay in the tree outside the build and CI. They run at commit 1882283, where ``make signoff`` builds release 1.3 and the ECO.

Placement and pins
------------------

- The macro is a 1.6:1 rectangle. Every wide interface is on the south edge, in the digital spine's order from west to east: smp_data, smp_valid, ks_data, ks_valid, ks_ready, res_data, res_valid, res_ready, core_clk, core_rst_n.
- The ring and scan pins are on the west edge, from south to north: ring_clk, ring_rst_n, ring_si, ring_shift, ring_capture, ring_update, ring_so, scan_en, test_mode, scan_in[7:0], scan_out[7:0]. The pin order file is flow/srr_rx.pins.
- The 151 south pins are on Metal4 and the 25 west pins on Metal3 (LEF check, port-mend). Signals are routed on Metal2 to Metal5 above the cells' own Metal1, and the supply pins are on TopMetal1.
- The abstract obstructs Metal1 to TopMetal1 over the whole die. TopMetal2 carries no shape of the block and is free for the SoC.
- The six SRAMs stand in two rows of three along the north edge, flush with the core's north and east edges.
- The ring_clk registers and clock gates sit in a block at the west edge beside the ring pins.
- Every port's first cell lies within 50 um of its pin, with at most 15 fF on the port net inside the block, and each clock root buffer within 25 um and 25 fF. ``make ports-report`` checks this bound on the routed block. In port-mend the largest figures are 39.2 um (ks_data[2]) and 6.7 fF (smp_data[37]) on the other ports, and 20.1 um (ring_clk) and 18.1 fF (both clocks) on the clocks.

Clocks
------

core_clk runs at 137.0 MHz (7.299 ns) and ring_clk at 20 MHz. The two are asynchronous in functional mode. In scan shift both clock pins take the same 20 MHz tester clock, in phase.

Each clock pin drives one sg13g2_buf_16 root buffer inside the block. clock_root stands just inside the core, 19.6 um from the core_clk pin, and ring_clock_root at (7.68, 109.62) um, 20.1 um from the ring_clk pin. The tree builder moves the driver of each net that it is given to the root of its tree, so flow/cts.tcl holds ring_clock_root FIRM through it. Each clock pin presents 18.1 fF at the slow corner, most of it the buffer's own input (Liberty views, port-mend).

Below its trunk the core_clk tree is built from sg13g2_buf_8, with an sg13g2_buf_16 only where a long leaf net is split (specification, clock tree).

A chain of nine sg13g2_buf_16 after ring_clock_root (ring_clock_delay_0 to ring_clock_delay_8) brings the ring's registers to the core_clk registers' mean arrival, because the ring-to-shadow paths need it for hold when both pins take the tester clock. ring_clk's insertion delay is therefore close to core_clk's, although the ring sits beside its pin.

The SoC's tree should see the block's clock pins with these insertion delays of port-mend, in ns, from the pin to the rising edge at the clock pins of the registers and SRAMs.

======== =============== ========= ===== ===== ===== =========
Clock    Corner          Views min Min   Mean  Max   Views max
======== =============== ========= ===== ===== ===== =========
core_clk slow_1p08V_125C 1.335     1.643 1.846 2.176 2.154
core_clk typ_1p20V_25C   0.843     1.025 1.162 1.364 1.350
core_clk fast_1p32V_m40C 0.573     0.679 0.782 0.908 0.898
ring_clk slow_1p08V_125C 1.689     1.711 1.916 2.008 1.930
ring_clk typ_1p20V_25C   1.069     1.083 1.212 1.298 1.220
ring_clk fast_1p32V_m40C 0.735     0.745 0.830 0.880 0.833
======== =============== ========= ===== ===== ===== =========

- Min, Mean and Max are sign-off's, over the 3,763 core_clk and 288 ring_clk register clock pins, one lockup latch in each. The mean is sign-off's recorded clock arrival, and the minimum and maximum are read from its list of clock sinks in the run's timing reports. That list leaves out the SRAM clock pins. Sign-off drives each clock pin through an sg13g2_buf_4, as the constraints drive every input.
- The sink list takes a latch at the edge that opens it. The ring_clk maximum is the lockup latch scan_lockup_1, which opens on the falling edge, and the ring's chain of buffers delays that edge about 0.14 ns more than the rising one at the slow corner. The latest ring_clk flop is clocked at 1.952 ns (slow) and 0.844 ns (fast).
- Views min and Views max are the min_clock_tree_path and max_clock_tree_path arcs (rising edge) of port-mend's Liberty views. They start at the block's pin with no driver and cover the SRAMs' clock pins too. The core_clk minimum is at the RAW3 SRAM's clock pin, since the tree clocks each SRAM ahead of its read registers. The ring_clk minimum is at a ring register.
- The views leave the clock driver out, because the SoC drives the pins with its own. Their arcs therefore read lower than sign-off's by the driver's delay into the pin's net. Against the latest flop this is 22 ps (slow) and 10 ps (fast) on both clocks. The SoC's own driver sets the real figure.
- Each arc is one value, taken at the input transition that srr_rx_input_transitions.tsv gives the pin (53 ps on both clock pins at the slow corner). A driver with another edge rate moves it.
- The figures are without OCV derates. Sign-off adds 5% early and late on top.

Port timing
-----------

Sign-off counts every port budget from the clock arrival at a reference register, the one whose arrival lies nearest the mean over its clock's registers. Each port has a maximum delay as below and a minimum of 0 ns. An SoC tree that delivers the block's clock pin earlier than its own launching registers by the mean insertion delay therefore meets the block's hold as sign-off checked it.

The Liberty views state the hold that each input asks at the block's clock pin instead. An SoC that balances its tree to the block's clock pin must cover that hold on its side, with delay on the path or an earlier launch.

============== ======== ================ ================ ================
Ports          Clock    Budget (ns)      Pin hold, fast   Hold slack, fast
============== ======== ================ ================ ================
smp_data       core_clk 2.6 in           0.442 to 0.465   +0.218
smp_valid      core_clk 2.6 in           0.591            +0.093
ks_data        core_clk 3.6 in           0.409 to 0.436   +0.247
ks_valid       core_clk 3.6 in           0.457            +0.227
ks_ready       core_clk 3.6 out                           +0.266
res_data       core_clk 3.3 out                           +0.179
res_valid      core_clk 3.3 out                           +0.256
res_ready      core_clk 3.3 in           0.370            +0.314
ring_si        ring_clk 20 in            0.636            +0.093
ring_shift     ring_clk 20 in            0.657            +0.072
ring_capture   ring_clk 20 in            0.470            +0.258
ring_update    ring_clk 20 in            0.464            +0.264
ring_so        ring_clk 20 out                            +0.208
scan_in        core_clk 20 in (shift)    0.361 to 0.625   +0.058
scan_out       core_clk 20 out (shift)                    +0.177
============== ======== ================ ================ ================

- Pin hold (ns) is the time after the rising edge at the block's clock pin for which the input must stay stable. It is the larger of the rise and fall values in port-mend's fast functional and fast shift Liberty views, which give the same figure for every input. It includes the 5% OCV but not the 50 ps hold uncertainty, which the SoC applies to its own clock.
- The slow views ask more, up to 1.419 ns on scan_in and 1.387 ns on ring_shift, because the block's tree is slower there.
- Hold slack is sign-off's at the fast corner in port-mend, with the 0 ns minimum delay, worst over both modes. It is read from sign-off's list of endpoint slacks.
- Outside shift the scan pins carry the tightest functional budgets, 2.6 ns in and 3.3 ns out.
- core_rst_n and ring_rst_n are asynchronous. The constraints bound them at 7.299 ns from the pin and ask no hold.
- test_mode and scan_en must be held at 0 in functional mode, where sign-off takes them as constants.

The worst setup slack of port-mend is +0.645 ns in func and +23.131 ns in shift, both at the slow corner. Sign-off lists recovery at the reset pins apart from setup, and its worst is +3.837 ns in func and +4.195 ns in shift. The worst hold slack is +0.049 ns at the fast corner in both modes, on the scan input of RAW0's read register u_back.u_mem_raw0.read_q from u_back.u_mem_raw0.rdata[16], and +0.170 ns at the slow corner.

Supplies and IR drop
--------------------

- The block has one supply pair, VDD and VSS, at 1.20 V nominal. The SRAMs' periphery and array supplies are joined to VDD inside the block.
- The supply pins are vertical TopMetal1 straps, 2.2 um wide, that span the core's height. There are 32 VDD and 33 VSS straps, each net every 50.4 um, with VDD and VSS 25.2 um apart. Four short VSS pieces lie in the channels between the SRAMs.
- The SoC joins them from TopMetal2. Its TopMetal2 straps run across the block, and TopVia2 connects them wherever they cross a strap of the same net.
- The 3% static IR-drop limit is shared between the block and the SoC, since their drops add. The SoC's grid must keep its part, down to the feed points, within what the block leaves.
- Sign-off feeds the block where SoC TopMetal2 rows every 150 um, the first 75 um above the core's lower edge, would cross the straps. That gives 224 VDD and 235 VSS feed points in signoff/srr_rx.power.toml, written by ``make power-sources``. An SoC grid with sparser rows raises the block's share. The feed points should then be written again at the SoC's pitch (POWER_ROW_PITCH_UM) and the IR check run again.

The block's own static drop in port-mend, at 1.20 V with the workload's power:

===== ============= ========= ====================================================
Rail  Drop (mV)     Drop (%)  Worst point
===== ============= ========= ====================================================
VDD   0.807         0.067     clkbuf_leaf_10_clock_tree at (1199.48, 813.15) um
VSS   0.802         0.067     clkbuf_leaf_10_clock_tree at (1199.48, 816.18) um
===== ============= ========= ====================================================

Power
-----

Power on the workload is 20.46 mW at the typical corner (port-mend, sign-off). Sign-off judges it against the goal of at most 23.0 mW. The activity comes from a simulation without cell delays, so glitch power is left out. The workload takes the next measurement's keystream as soon as ks_ready allows, so its activity is denser than in release 1.3 (19.66 mW, tree-balance) and the two figures are not directly comparable. ``make power-report``, which splits the power by unit, was not run on port-mend.

==================== ==========
Group                Power (mW)
==================== ==========
Clock network        7.20
Sequential           8.73
Combinational        3.77
SRAMs                0.75
Total                20.46
Leakage, included    0.045
==================== ==========

Two features keep it low (specification, power). The buffers of the core_clk tree are sized to their loads, sg13g2_buf_8 below the trunk. The derotator's stages and the delay line's slots load only in the sample span, the cycles of each sub-burst whose samples a lane reads, instead of in every enabled cycle.

Fill
----

- The block carries 48,561 decap cells in port-mend, 45,977 sg13g2_decap_8 and 2,584 sg13g2_decap_4. flow/decap.tcl places them before detailed routing in every gap of the rows, keeping eight sites per gap free for an ECO buffer. Fill cells take the rest, 42,452 sg13g2_fill_2 and 9,127 sg13g2_fill_1.
- The kit states no capacitance for the decap cells. We simulated each with ngspice and the kit's device models (``make decap-capacitance``), which gave 35.5 fF for sg13g2_decap_8 and 17.9 fF for sg13g2_decap_4 at the typical corner. The block thus carries about 1.68 nF of decap at the typical corner. This is an estimate from our own simulation, not a kit figure.
- The block also carries its own density fill below TopMetal2, drawn by make gds into the GDS's top cell as plain boxes on the kit's filler layers of Activ, GatPoly, Metal1 to Metal5 and TopMetal1. It keeps the kit filler's distances to drawn shapes (0.42 um on Metal1 to Metal5, 3.0 um on TopMetal1), stays 0.5 um (Metal1 to Metal5), 1.5 um (Activ) and 3.05 um (TopMetal1) inside the die edge, and never enters an SRAM outline. Activ and GatPoly fill stay outside every cell.
- With the fill, the block's global densities were Activ 39.1%, GatPoly 25.0%, Metal1 40.7%, Metal2 38.8%, Metal3 40.2%, Metal4 45.3%, Metal5 40.1% and TopMetal1 32.2% of the die in tree-balance (release 1.3), the last GDS that the density rules judged. They were not measured on release 1.5. TopMetal2 carries nothing of the block (LEF check, port-mend).
- The SoC must draw TopMetal2 fill over the block, between its own straps, to meet the kit's 25% TopMetal2 minimum.
- The SoC's fill must exclude the block's area on every layer below TopMetal2. The abstract's obstructions from Metal1 to TopMetal1 over the whole die enforce this for a LEF-driven fill. Since the block's fill stays inside the die edge by the distances above, the SoC's shapes may abut the block.
- Sign-off's DRC (the kit's main rules, 590 rules) and LVS judged the filled GDS in port-mend with 0 markers and no fault. The density rules and the kit's extra rules ran only on tree-balance's GDS (known limits, below).
- Sign-off extracts from the database, which holds no fill, so its timing leaves the fill's capacitance out. ``make fill-estimate`` estimates it (known limits, below).
- The SRAM layouts are the kit's. DRC and LVS checked them only at their edges.

Resets and clock ratio
----------------------

- core_rst_n and ring_rst_n are active low. Each is asserted asynchronously and released through a two-stage synchronizer in its own domain, so its clock must run through the release.
- Either domain can be reset alone, and the specification gives what each reset clears. ks_ready and res_valid are low during a core reset, so no transfer is taken while the core is in reset.
- In test_mode the reset pins drive the internal resets directly.
- The update handshake between the ring and the core needs core_clk at least three times faster than ring_clk. Functional mode gives 137.0 against 20 MHz.

Configuration and keystream
---------------------------

- Load the ring with the configuration, bit 0 first, then pulse ring_update. Capture and shift out to read back the configuration and the status.
- After a core reset the block takes no keystream word until the ring's next update has been loaded. The keystream engine must restart its session at a measurement boundary before that update. A request that was pending at the ring during the reset is served after it and counts as that update.
- The AFE must keep the sample stream running through the final sub-burst's whole period, because the block counts out that period before it takes the next measurement's keystream.
- The template's pulse pairs (nibble bit 3) have a sidelobe two samples from the main lobe, with about one ninth of its energy. With guard below 2, an early_shift of 3 or more can reject a clean single path as EARLY_ENERGY, and an fp_shift of 3 or more can move fp_p two taps early. Choose guard of at least 2, or thresholds that allow for the sidelobe.

Scan
----

Full scan runs in 8 chains over all 4,049 flops. Chain i runs from scan_in[i] to scan_out[i].

========= ====== ==========================================================================
Chain     Flops  Clocks
========= ====== ==========================================================================
0 to 5    506    core_clk
6         507    110 core_clk, then 287 ring_clk, then 110 core_clk, with a lockup latch at each change
7         506    core_clk
========= ====== ==========================================================================

The lockup latches are scan_lockup_0 and scan_lockup_1 (sg13g2_dllrq_1). The flow writes the chain order as scan_chains.txt in its work folder. It numbers the chains from north to south, so the chain through the ring follows the ring's place (chain 6 in port-mend). Every chain ends on a register with a reset, so each scan output is known after reset.

To shift, hold test_mode and scan_en high, hold both reset pins high, and drive core_clk and ring_clk from one 20 MHz clock in phase. scan_en opens every clock gate through its test pin. Each rising edge shifts every chain one place, so a bit at scan_in[i] leaves at scan_out[i] after as many edges as the chain has flops. The scan shift simulation (``make check-scan``) changed scan_in at the falling edge and shifted 64 bits through every chain of port-mend's final netlist.

Shift is signed off at 20 MHz with 20 ns budgets on the scan pins. Capture, with test_mode high and scan_en low, is not a sign-off mode, so its timing was not checked. The SRAMs are not on the chains, and their BIST ports are tied inactive inside the block.

Hand-off views
--------------

``make -j4 handoff HANDOFF_RUN=name`` writes these views from the routed database that sign-off judged into build/handoff, one openroad session per view, checks them, and writes the manifest last. The views of release 1.5 were written with HANDOFF_RUN=port-mend.

======================= ===============================================================================
View                    Contents
======================= ===============================================================================
GDS                     the signed-off GDS, with the kit's SRAM layouts merged in
LEF                     abstract of the die's size, every signal port as a pin on its layer and edge, core_clk and ring_clk with USE CLOCK, VDD and VSS on TopMetal1, obstructions over the whole die on Metal1 to TopMetal1
Liberty, func           slow, typical and fast corners, each written in a session of its own
Liberty, shift          slow and fast corners, with the scan pins' shift budgets
Input transitions       srr_rx_input_transitions.tsv, each input's transition per corner under the constraints' sg13g2_buf_4
Verilog netlist         the final netlist
CDL netlist             for the SoC's LVS, with the 48,561 decap and 51,579 fill cells (port-mend), referring to the kit's cell and SRAM subcircuits, which stay in the kit
SPEF                    sign-off's own extraction, slow (maximum RC), typical and fast (minimum RC)
SDC                     one per mode, self-contained, with the port budgets resolved to numbers
Pin order               flow/srr_rx.pins
Enable and broadcast    the enable and template broadcast paths in their own groups, with no exception
Reference model         model/srr_model.py, bit-exact, Python 3 with its standard library only
Feed points             the IR-drop feed points of signoff/srr_rx.power.toml
Manifest                every file with its sha256, the commit, the run and the source files, the kit files that the views name, and each check's output with its verdict
======================= ===============================================================================

The Liberty views are built for the SoC's timing and power tools as follows.

- Each view has the pg_pins VDD (primary power) and VSS (primary ground), a voltage_map at the corner's supply (1.08, 1.20 or 1.32 V), and the die's area.
- The views carry no clock driver, and every input's arcs and checks are taken at the transition that the TSV gives it.
- Input setup and hold checks carry the 5% OCV, because a check at an input needs late data against an early clock, or the reverse, which no derate on the model can give. The SoC derates the instance like any other cell.
- An output's max_capacitance is the kit's limit for the cell that drives the port inside the block (0.3 pF for sg13g2_buf_1, 0.6 pF for the sg13g2_buf_2 on scan_out). The pin's own capacitance is the port net inside the block, from sign-off's SPEF, and counts against that limit together with the SoC's load.
- Every input carries max_transition, set by the rule below.
- The SPEF files are sign-off's own extraction with the kit's rules. The kit's rules are nominal, so sign-off scales the capacitance by 1.12 at the slow corner and by 0.88 at the fast one.

The clock pins are found from the constraints. The slow functional session, which writes the LEF, marks every clock source of the functional constraints USE CLOCK. The LEF check reads the clocks of both SDC views and fails on a clock pin with USE SIGNAL or no USE, and on any other pin with USE CLOCK. In shift, core_clk and ring_clk take the tester clock, so the same two pins are clocks in both modes.

Input transition limits
~~~~~~~~~~~~~~~~~~~~~~~

We give every input the kit's max_transition of the cell pin that the port drives inside the block, from the standard-cell Liberty of the view's corner. Where that pin states no limit, the library's default_max_transition applies, and where a port drove several cells the lowest limit would apply. In port-mend's database every input drives exactly one cell, and each of those pins states its own limit of 2.5074 ns at all three corners, the same as the library's default.

================================================================= =========================================== ===================
Ports                                                             Cell driven inside the block                max_transition (ns)
================================================================= =========================================== ===================
core_clk, ring_clk                                                sg13g2_buf_16, the clock root buffer        2.5074
smp_data, ks_data, ring_capture, ring_update                      sg13g2_dlygate4sd3_1                        2.5074
scan_in                                                           sg13g2_buf_2 (1), sg13g2_dlygate4sd3_1 (7)  2.5074
smp_valid, ks_valid, res_ready, ring_si, ring_shift               sg13g2_buf_1                                2.5074
scan_en, test_mode, resets                                        sg13g2_buf_1                                2.5074
================================================================= =========================================== ===================

The figure is the same at the slow, typical and fast corners.

We chose the kit's limit over a budget of our own for these reasons.

- It is the same rule as the outputs' max_capacitance, which is the limit of the cell at the boundary, so one rule covers every pin and corner.
- It is the limit that sign-off's slew check holds that cell pin to inside the block. A tighter budget would rest on the SoC's drivers and wires, which we do not know.

The limit says what the boundary cell tolerates, not where the views are exact. Their arcs and input checks are single values, taken at the transitions of srr_rx_input_transitions.tsv (32 to 53 ps at the slow corner in port-mend, the highest on the clock pins). An SoC edge that is slower but within the limit still moves them, as noted under clocks.

Checks
~~~~~~

The four checks passed on port-mend's views.

======================== =========================================================================================
Check                    Result
======================== =========================================================================================
Liberty against flat     39 port groups in 5 views, largest difference 1 ps (res_ready, func, typical), tolerance 20 ps
LEF against GDS and pins 176 signal pins in the order of the pin file, 151 south on Metal4 and 25 west on Metal3, no TopMetal2 shape, obstructions closed over the die, core_clk and ring_clk USE CLOCK and no other pin
Netlist against RTL      176 ports against the RTL, 34,291 cells of 51 kinds linked to Liberty, both SDC files read with every name found, CDL cells all defined in the kit (134,495 instances with decap and fill)
Liberty pin limits       in all 5 views, 101 inputs with max_transition (2.5074 ns) and 75 outputs with max_capacitance (lowest 0.3 pF)
======================== =========================================================================================

``make -j4 handoff-bad`` feeds each check a bad input and passes only when the check fails on it. In port-mend these included a LEF with ring_clk marked USE SIGNAL, a view without max_transition on smp_data[0] and a view without max_capacitance on ring_so, and every bad input was rejected.

In port-mend the enable and broadcast report gave +2.116 ns (enable, from smp_valid_q, fifo_ne_q and flush_q), +5.340 ns (broadcast) and +2.033 ns (lanes) of setup at the slow corner, and +0.152, +0.286 and +0.174 ns of hold at the fast corner.

Known limits
------------

- Three mutants survive in port-mend's sign-off run (verification note, results). Mutant 2 swaps clip flags of group 3 that reach only one OR per measurement, so no port can show it, and sign-off's proof did not finish. Mutant 5 adds ENG reads during a read-out whose data no beat carries, and ``make check-sram-access`` rejects it. Mutant 98 is masked by the check's raw_enable. It was shown equal at every SRAM pin and port by simulation in release 1.3, which was not repeated on release 1.5.
- Scan capture is neither timed nor simulated, because shift is the only test mode of the sign-off.
- The handshake's clock ratio was run at the functional ratio only. A slower core_clk is outside the specification (verification note, not covered).
- A ring capture that acts before the fourth ring_clk edge after a core reset is asserted may read the old last_status and fold_max, whatever the reset's length. The status pair is cleared asynchronously and is status only (interface specification, requests that meet).
- The status pair can lag with ring_clk stopped (DR27) and read a mix of two pairs at a core reset's assertion or at ring_clk's restart (DR28), as given under release 1.5.
- The density rules and the kit's extra DRC rules are outside the release bars and ran in a run of their own on tree-balance's GDS only. They were not repeated on release 1.5. TopMetal2's global minimum fails there by design, since TopMetal2 belongs to the SoC. The SRAMs were checked only at their edges, because DRC and LVS take them as black boxes.
- Sign-off's timing does not see the density fill. Our estimate (``make fill-estimate``), with the fill counted as grounded, adds 25 pF at the slow corner and takes the worst setup from +0.645 to +0.470 ns, where the worst path still ends at the check's early_energy[1]. Hold at the fast corner reads +0.049 ns in both modes, as in sign-off (port-mend). No extraction with the fill was run.
- IR drop is static, as sign-off computes it. Dynamic drop was not analysed. The decap capacitance above rests on our own simulation.
- The SDC views take each clock's reference register for the port budgets from one session with all three corners, so that one register suits every corner. Sign-off chooses its reference per corner and can pick another register. In port-mend the two choices arrive within 0.5 ps of each other on core_clk and within 0.8 ps on ring_clk.
- The worst setup path is the check's state[0] into early_energy[1] at +0.645 ns at the slow corner, and the worst ten endpoints all start at that state register (``make paths-report``, port-mend). No endpoint has less than 0.365 ns (5% of the period).
- The worst capacitance is 292.2 fF of the 300 fF limit at the slow corner, on the output of u_back.u_fold.raw_word[16] (sign-off, port-mend).
- The ring's tree carries nine sg13g2_buf_16 of delay after its root, so that its registers match the core_clk registers' mean arrival in shift. The flow balances the two trees on its placement estimate, and sign-off's extraction puts the ring's mean 0.070 ns after core_clk's at the slow corner and 0.048 ns after it at the fast one (port-mend).
- The SoC top has not yet read the views or placed the macro.
