srr_rx integration notes
========================

srr_rx is a flat hard macro of 1,645.92 x 1,035.72 um on IHP SG13G2, closed at 137.0 MHz in run tree-balance (commit 4cfa519), whose whole sign-off run gave SIGNOFF PASS, and released as 1.3 from a clean checkout of that commit (run release-1.3). These notes give what the SoC top needs to place, supply, clock and test it. The ports and their protocols are in the interface specification, and the function is in the specification.

Every figure names its run. The figures below come from run tree-balance, its sign-off run and the views that ``make handoff HANDOFF_RUN=tree-balance`` wrote from its database. Run release-1.3 rebuilt that database from a clean checkout of the commit (runs/release_1_3.rst). Release 1.3 differs from release 1.2 in its power change, which builds the core_clk tree from sg13g2_buf_8, loads the derotator and the delay line only in the sample span, and gives input conditioning its own idle flag for the NCO.

Release 1.2 (run chain-end, commit 7ba29a1) and release 1.0 (run release-1.0, commit 548418b) stay buildable from their commits. Release 1.0 holds route-read's design, before the ring and the port buffers moved to their pins. The views of both differ from the ones described here. Release 1.1 (commit d866c24) is withdrawn, because one of its scan outputs was unknown after reset.

Release 1.4 (ECO 1)
-------------------

Release 1.4 is an ECO on release 1.3's routed database (run eco-7, scripts of commit 6c1cec1), which gave SIGNOFF PASS on its own configuration and was rebuilt byte for byte from a clean checkout in run release-1.4b. For the SoC it changes the following.

- A measurement whose energy peak E_max has saturated at 2^32 - 1 is rejected with the new result code 0x06 SATURATED, which last_status carries too (interface specification, result codes). Software that decodes the result word or the ring's last_status must know the code. A measurement that 1.3 accepted with a saturated peak is rejected in 1.4.
- The LEF and the pin order file are byte-identical to release 1.3's, so the macro is placed and connected as before. Outline, pins, ports and the clock tree are unchanged (sign-off's frozen check).
- The Liberty views keep every pin and arc. ``make views-diff`` against release 1.3's views found 1,295 of 1,355 arcs changed, by at most 2.46 ps: core_clk's insertion delay rose by at most 2.46 ps at the slow corner, res_valid's clock-to-output by at most 0.90 ps and the input hold checks by at most 0.56 ps.
- The SDC views take a different reference register for the port budgets (u_back.u_result.res_data[40] in place of res_data[39]), since the script picks the register nearest the mean clock arrival; the budgets themselves are unchanged.
- The GDS, the Verilog and CDL netlists (17 cells added, none removed), the SPEF, the enable and broadcast report (by at most 1 ps) and the reference model change. The supply feed points and the input transitions are unchanged.

Placement and pins
------------------

- The macro is a 1.6:1 rectangle. Every wide interface is on the south edge, in the digital spine's order from west to east: smp_data, smp_valid, ks_data, ks_valid, ks_ready, res_data, res_valid, res_ready, core_clk, core_rst_n.
- The ring and scan pins are on the west edge, from south to north: ring_clk, ring_rst_n, ring_si, ring_shift, ring_capture, ring_update, ring_so, scan_en, test_mode, scan_in[7:0], scan_out[7:0]. The pin order file is flow/srr_rx.pins.
- The 151 south pins are on Metal4 and the 25 west pins on Metal3 (LEF check, tree-balance). Signals are routed on Metal2 to Metal5 above the cells' own Metal1, and the supply pins are on TopMetal1.
- The abstract obstructs Metal1 to TopMetal1 over the whole die. TopMetal2 carries no shape of the block and is free for the SoC.
- The six SRAMs stand in two rows of three along the north edge, flush with the core's north and east edges.
- The ring_clk registers and clock gates sit in a block at the west edge beside the ring pins.
- Every port's first cell lies within 50 um of its pin, with at most 15 fF on the port net inside the block, and each clock root buffer within 25 um and 25 fF. ``make ports-report`` checks this bound on the routed block. In tree-balance the largest figures are 30.3 um (core_rst_n) and 5.5 fF (smp_data[41]) on the other ports, and 20.1 um (ring_clk) and 18.4 fF (core_clk) on the clocks.

Clocks
------

core_clk runs at 137.0 MHz (7.299 ns) and ring_clk at 20 MHz. The two are asynchronous in functional mode. In scan shift both clock pins take the same 20 MHz tester clock, in phase.

Each clock pin drives one sg13g2_buf_16 root buffer inside the block. clock_root stands just inside the core, 19.6 um from the core_clk pin, and ring_clock_root at (7.68, 109.62) um, 20.1 um from the ring_clk pin. The tree builder moves the driver of each net that it is given to the root of its tree, so flow/cts.tcl holds ring_clock_root FIRM through it. The ring_clk pin presents 18.1 fF at the slow corner and the core_clk pin 18.4 fF, most of it the buffer's own input (Liberty views, tree-balance).

Below its trunk the core_clk tree is built from sg13g2_buf_8, with an sg13g2_buf_16 only where a long leaf net is split (specification, clock tree). Its mean insertion delay at the slow corner is therefore 0.23 ns longer than in release 1.2, whose tree had an sg13g2_buf_16 at every node.

A chain of sg13g2_buf_16 after ring_clock_root (ring_clock_delay_0 onward) brings the ring's registers to the core_clk registers' mean arrival, because the ring-to-shadow paths need it for hold when both pins take the tester clock. ring_clk's insertion delay is therefore close to core_clk's, although the ring sits beside its pin.

The SoC's tree should see the block's clock pins with these insertion delays of tree-balance, in ns, from the pin to the rising edge at the clock pins of the registers and SRAMs.

======== =============== ========= ===== ===== ===== =========
Clock    Corner          Views min Min   Mean  Max   Views max
======== =============== ========= ===== ===== ===== =========
core_clk slow_1p08V_125C 1.114     1.672 1.887 2.361 2.338
core_clk typ_1p20V_25C   0.708     1.060 1.191 1.476 1.462
core_clk fast_1p32V_m40C 0.481     0.721 0.803 0.976 0.966
ring_clk slow_1p08V_125C 1.664     1.686 1.899 2.004 1.907
ring_clk typ_1p20V_25C   1.054     1.069 1.203 1.296 1.208
ring_clk fast_1p32V_m40C 0.727     0.737 0.826 0.880 0.828
======== =============== ========= ===== ===== ===== =========

- Min, Mean and Max are sign-off's, over the 3,729 core_clk and 282 ring_clk register clock pins. The mean is sign-off's recorded clock arrival, and the minimum and maximum are read from its list of clock sinks in the run's timing reports. That list leaves out the SRAM clock pins. Sign-off drives each clock pin through an sg13g2_buf_4, as the constraints drive every input.
- The sink list takes a latch at the edge that opens it. The ring_clk maximum is the lockup latch scan_lockup_1, which opens on the falling edge, and the ring's chain of buffers delays that edge about 0.14 ns more than the rising one at the slow corner. The latest ring_clk flop is clocked at 1.930 ns (slow) and 0.838 ns (fast).
- Views min and Views max are the min_clock_tree_path and max_clock_tree_path arcs of tree-balance's Liberty views. They start at the block's pin with no driver and cover the SRAMs' clock pins too. The core_clk minimum is at the RAW3 SRAM's clock pin, since the tree clocks each SRAM ahead of its read registers. The ring_clk minimum is at a ring register.
- The views leave the clock driver out, because the SoC drives the pins with its own. Their arcs therefore read lower than sign-off's by the driver's delay into the pin's net. Against the latest flop this is 22 ps (slow) and 10 ps (fast) on both clocks. The SoC's own driver sets the real figure.
- Each arc is one value, taken at the input transition that srr_rx_input_transitions.tsv gives the pin (54 ps on core_clk and 53 ps on ring_clk at the slow corner). A driver with another edge rate moves it.
- The figures are without OCV derates. Sign-off adds 5% early and late on top.

Port timing
-----------

Sign-off counts every port budget from the clock arrival at a reference register, the one whose arrival lies nearest the mean over its clock's registers. Each port has a maximum delay as below and a minimum of 0 ns. An SoC tree that delivers the block's clock pin earlier than its own launching registers by the mean insertion delay therefore meets the block's hold as sign-off checked it.

The Liberty views state the hold that each input asks at the block's clock pin instead. An SoC that balances its tree to the block's clock pin must cover that hold on its side, with delay on the path or an earlier launch.

============== ======== ================ ================ ================
Ports          Clock    Budget (ns)      Pin hold, fast   Hold slack, fast
============== ======== ================ ================ ================
smp_data       core_clk 2.6 in           0.475 to 0.492   +0.212
smp_valid      core_clk 2.6 in           0.453            +0.250
ks_data        core_clk 3.6 in           0.410 to 0.651   +0.053
ks_valid       core_clk 3.6 in           0.459            +0.245
ks_ready       core_clk 3.6 out                           +0.237
res_data       core_clk 3.3 out                           +0.155
res_valid      core_clk 3.3 out                           +0.342
res_ready      core_clk 3.3 in           0.333            +0.371
ring_si        ring_clk 20 in            0.677            +0.048
ring_shift     ring_clk 20 in            0.458            +0.267
ring_capture   ring_clk 20 in            0.464            +0.261
ring_update    ring_clk 20 in            0.468            +0.257
ring_so        ring_clk 20 out                            +0.202
scan_in        core_clk 20 in (shift)    0.395 to 0.607   +0.096
scan_out       core_clk 20 out (shift)                    +0.147
============== ======== ================ ================ ================

- Pin hold (ns) is the time after the rising edge at the block's clock pin for which the input must stay stable. It is the larger of the rise and fall values in tree-balance's fast functional and fast shift Liberty views, which give the same figure for every input. It includes the 5% OCV but not the 50 ps hold uncertainty, which the SoC applies to its own clock.
- The slow views ask more, up to 1.502 ns on ks_data and 1.449 ns on ring_si, because the block's tree is slower there.
- Hold slack is sign-off's at the fast corner in tree-balance, with the 0 ns minimum delay, worst over both modes. It is read from sign-off's list of endpoint slacks.
- Outside shift the scan pins carry the tightest functional budgets, 2.6 ns in and 3.3 ns out.
- core_rst_n and ring_rst_n are asynchronous. The constraints bound them at 7.299 ns from the pin and ask no hold.
- test_mode and scan_en must be held at 0 in functional mode, where sign-off takes them as constants.

The worst setup slack of tree-balance is +0.375 ns in func and +3.655 ns in shift, both at the slow corner. The worst hold slack is +0.044 ns at the fast corner in both modes, on the scan input of the delay line register g_slot[4].slot_q[23] from lane group 1's acc_add_q, and +0.135 ns at the slow corner.

Supplies and IR drop
--------------------

- The block has one supply pair, VDD and VSS, at 1.20 V nominal. The SRAMs' periphery and array supplies are joined to VDD inside the block.
- The supply pins are vertical TopMetal1 straps, 2.2 um wide, that span the core's height. There are 32 VDD and 33 VSS straps, each net every 50.4 um, with VDD and VSS 25.2 um apart. Four short VSS pieces lie in the channels between the SRAMs.
- The SoC joins them from TopMetal2. Its TopMetal2 straps run across the block, and TopVia2 connects them wherever they cross a strap of the same net.
- The 3% static IR-drop limit is shared between the block and the SoC, since their drops add. The SoC's grid must keep its part, down to the feed points, within what the block leaves.
- Sign-off feeds the block where SoC TopMetal2 rows every 150 um, the first 75 um above the core's lower edge, would cross the straps. That gives 224 VDD and 235 VSS feed points in signoff/srr_rx.power.toml, written by ``make power-sources``. An SoC grid with sparser rows raises the block's share. The feed points should then be written again at the SoC's pitch (POWER_ROW_PITCH_UM) and the IR check run again.

The block's own static drop in tree-balance, at 1.20 V with the workload's power:

===== ============= ========= ====================================================
Rail  Drop (mV)     Drop (%)  Worst point
===== ============= ========= ====================================================
VDD   0.668         0.056     clkbuf_leaf_11_clock_tree at (1201.88, 813.15) um
VSS   0.695         0.058     clkbuf_leaf_11_clock_tree at (1201.88, 816.18) um
===== ============= ========= ====================================================

Power
-----

Power on the workload is 19.66 mW at the typical corner (tree-balance, sign-off), against 27.05 mW in release 1.2 (chain-end). Sign-off judges it against the goal of at most 23.0 mW. The activity comes from a simulation without cell delays, so glitch power is left out.

==================== ==========
Group                Power (mW)
==================== ==========
Clock network        6.57
Sequential           8.59
Combinational        3.76
SRAMs                0.74
Total                19.66
Leakage, included    0.046
==================== ==========

Two changes brought it down (specification, power). The buffers of the core_clk tree are sized to their loads, sg13g2_buf_8 in place of the sg13g2_buf_16 that the tree builder had put at every node, so the clock network fell from 11.58 to 6.57 mW. The derotator's stages and the delay line's slots load only in the sample span, the cycles of each sub-burst whose samples a lane reads, instead of in every enabled cycle. Their registers, their branches of the tree and the derotator's logic therefore switch less.

Fill
----

- The block carries 49,060 decap cells in tree-balance, 46,538 sg13g2_decap_8 and 2,522 sg13g2_decap_4. flow/decap.tcl places them before detailed routing in every gap of the rows, keeping eight sites per gap free for an ECO buffer. Fill cells take the rest, 42,333 sg13g2_fill_2 and 9,175 sg13g2_fill_1.
- The kit states no capacitance for the decap cells. We simulated each with ngspice and the kit's device models (``make decap-capacitance``), which gave 35.5 fF for sg13g2_decap_8 and 17.9 fF for sg13g2_decap_4 at the typical corner. The block thus carries about 1.70 nF of decap at the typical corner. This is an estimate from our own simulation, not a kit figure.
- The block also carries its own density fill below TopMetal2, drawn by make gds into the GDS's top cell as plain boxes on the kit's filler layers of Activ, GatPoly, Metal1 to Metal5 and TopMetal1. It keeps the kit filler's distances to drawn shapes (0.42 um on Metal1 to Metal5, 3.0 um on TopMetal1), stays 0.5 um (Metal1 to Metal5), 1.5 um (Activ) and 3.05 um (TopMetal1) inside the die edge, and never enters an SRAM outline. Activ and GatPoly fill stay outside every cell.
- With the fill, the block's global densities in tree-balance are Activ 39.1%, GatPoly 25.0%, Metal1 40.7%, Metal2 38.8%, Metal3 40.2%, Metal4 45.3%, Metal5 40.1% and TopMetal1 32.2% of the die. TopMetal2 carries nothing of the block.
- The SoC must draw TopMetal2 fill over the block, between its own straps, to meet the kit's 25% TopMetal2 minimum.
- The SoC's fill must exclude the block's area on every layer below TopMetal2. The abstract's obstructions from Metal1 to TopMetal1 over the whole die enforce this for a LEF-driven fill. Since the block's fill stays inside the die edge by the distances above, the SoC's shapes may abut the block.
- Sign-off's DRC (the kit's main rules) and LVS judged the filled GDS in tree-balance with 0 markers and no fault. The density rules and the kit's extra rules ran in a run of their own on tree-balance's GDS (runs/fill_density.rst, runs/release_1_3.rst).
- Sign-off extracts from the database, which holds no fill, so its timing leaves the fill's capacitance out. ``make fill-estimate`` estimates it (runs/chain_end.rst).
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

Full scan runs in 8 chains over all 4,009 flops. Chain i runs from scan_in[i] to scan_out[i].

========= ====== ==========================================================================
Chain     Flops  Clocks
========= ====== ==========================================================================
0 to 5    501    core_clk
6         502    110 core_clk, then 281 ring_clk, then 111 core_clk, with a lockup latch at each change
7         501    core_clk
========= ====== ==========================================================================

The lockup latches are scan_lockup_0 and scan_lockup_1 (sg13g2_dllrq_1). The flow writes the chain order as scan_chains.txt in its work folder. It numbers the chains from north to south, so the chain through the ring follows the ring's place (chain 4 in route-read, chain 6 since ring-lift). Every chain ends on a register with a reset, so each scan output is known after reset.

To shift, hold test_mode and scan_en high, hold both reset pins high, and drive core_clk and ring_clk from one 20 MHz clock in phase. scan_en opens every clock gate through its test pin. Each rising edge shifts every chain one place, so a bit at scan_in[i] leaves at scan_out[i] after as many edges as the chain has flops. The scan shift simulation (``make check-scan``) changed scan_in at the falling edge and shifted 64 bits through every chain of tree-balance's final netlist.

Shift is signed off at 20 MHz with 20 ns budgets on the scan pins. Capture, with test_mode high and scan_en low, is not a sign-off mode, so its timing was not checked. The SRAMs are not on the chains, and their BIST ports are tied inactive inside the block.

Hand-off views
--------------

``make -j4 handoff HANDOFF_RUN=name`` writes these views from the routed database that sign-off judged into build/handoff, one openroad session per view, checks them, and writes the manifest last. The views of tree-balance were written with HANDOFF_RUN=tree-balance, and release-1.3's with HANDOFF_RUN=release-1.3.

======================= ===============================================================================
View                    Contents
======================= ===============================================================================
GDS                     the signed-off GDS, with the kit's SRAM layouts merged in
LEF                     abstract of the die's size, every signal port as a pin on its layer and edge, core_clk and ring_clk with USE CLOCK, VDD and VSS on TopMetal1, obstructions over the whole die on Metal1 to TopMetal1
Liberty, func           slow, typical and fast corners, each written in a session of its own
Liberty, shift          slow and fast corners, with the scan pins' shift budgets
Input transitions       srr_rx_input_transitions.tsv, each input's transition per corner under the constraints' sg13g2_buf_4
Verilog netlist         the final netlist
CDL netlist             for the SoC's LVS, with the 49,060 decap and 51,508 fill cells (tree-balance), referring to the kit's cell and SRAM subcircuits, which stay in the kit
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

We give every input the kit's max_transition of the cell pin that the port drives inside the block, from the standard-cell Liberty of the view's corner. Where that pin states no limit, the library's default_max_transition applies, and where a port drove several cells the lowest limit would apply. In tree-balance's database every input drives exactly one cell, and each of those pins states its own limit of 2.5074 ns at all three corners, the same as the library's default.

================================================================= =========================================== ===================
Ports                                                             Cell driven inside the block                max_transition (ns)
================================================================= =========================================== ===================
core_clk, ring_clk                                                sg13g2_buf_16, the clock root buffer        2.5074
smp_data, smp_valid, ring_shift, ring_capture, ring_update        sg13g2_dlygate4sd3_1                        2.5074
ks_data                                                           sg13g2_dlygate4sd3_1 (26), sg13g2_buf_1 (6) 2.5074
scan_in                                                           sg13g2_buf_2 (3), sg13g2_dlygate4sd3_1 (5)  2.5074
scan_en                                                           sg13g2_buf_2                                2.5074
ks_valid, res_ready, ring_si, resets, test_mode                   sg13g2_buf_1                                2.5074
================================================================= =========================================== ===================

The figure is the same at the slow, typical and fast corners.

We chose the kit's limit over a budget of our own for these reasons.

- It is the same rule as the outputs' max_capacitance, which is the limit of the cell at the boundary, so one rule covers every pin and corner.
- It is the limit that sign-off's slew check holds that cell pin to inside the block. A tighter budget would rest on the SoC's drivers and wires, which we do not know.

The limit says what the boundary cell tolerates, not where the views are exact. Their arcs and input checks are single values, taken at the transitions of srr_rx_input_transitions.tsv (32 to 54 ps at the slow corner in tree-balance, the highest on core_clk). An SoC edge that is slower but within the limit still moves them, as noted under clocks.

Checks
~~~~~~

The four checks passed on tree-balance's views and again on release-1.3's, written from the released database (runs/release_1_3.rst).

======================== =========================================================================================
Check                    Result
======================== =========================================================================================
Liberty against flat     39 port groups in 5 views, largest difference 1 ps (sample bus, func, slow), tolerance 20 ps
LEF against GDS and pins 176 signal pins in the order of the pin file, 151 south on Metal4 and 25 west on Metal3, no TopMetal2 shape, obstructions closed over the die, core_clk and ring_clk USE CLOCK and no other pin
Netlist against RTL      176 ports against the RTL, 33,996 cells of 50 kinds linked to Liberty, both SDC files read with every name found, CDL cells all defined in the kit (134,625 instances with decap and fill)
Liberty pin limits       in all 5 views, 101 inputs with max_transition (2.5074 ns) and 75 outputs with max_capacitance (lowest 0.3 pF)
======================== =========================================================================================

``make -j4 handoff-bad`` feeds each check a bad input and passes only when the check fails on it. In run views-dev, on route-read's database, these included a LEF with ring_clk marked USE SIGNAL, a view without max_transition on smp_data[0] and a view without max_capacitance on ring_so, and each was rejected. In release-1.1, release-1.2 and release-1.3 ``make -j4 handoff-bad`` rejected every bad input again.

In tree-balance the enable and broadcast report gave +2.175 ns (enable), +5.544 ns (broadcast) and +1.888 ns (lanes) of setup at the slow corner, and +0.182, +0.230 and +0.253 ns of hold at the fast corner.

Known limits
------------

- Two mutants survive in tree-balance's sign-off run, the same two as in chain-end's and route-read's. Both are argued to change no output, but sign-off's proof did not finish within its time limit, so they stay listed as survivors (verification note, results).
- Scan capture is neither timed nor simulated, because shift is the only test mode of the sign-off.
- The handshake's clock ratio was run at the functional ratio only. A slower core_clk is outside the specification (verification note, not covered).
- A ring capture that acts before the fourth ring_clk edge after a core reset is asserted may read the old last_status and fold_max, whatever the reset's length. The status pair is cleared asynchronously and is status only (interface specification, requests that meet).
- The density rules and the kit's extra DRC rules are outside the release bars and ran in a run of their own on tree-balance's GDS. TopMetal2's global minimum fails there by design, since TopMetal2 belongs to the SoC. The SRAMs were checked only at their edges, because DRC and LVS take them as black boxes.
- Sign-off's timing does not see the density fill. Our estimate (``make fill-estimate``), with the fill counted as grounded, adds 25 pF at the slow corner and takes the worst setup from +0.375 to +0.093 ns, where the worst path ends at lane group 1's drain_q[22]. Hold at the fast corner reads +0.043 ns against sign-off's +0.044 ns (runs/release_1_3.rst). No extraction with the fill was run.
- IR drop is static, as sign-off computes it. Dynamic drop was not analysed. The decap capacitance above rests on our own simulation.
- The SDC views take each clock's reference register for the port budgets from one session with all three corners, so that one register suits every corner. Sign-off chooses its reference per corner and can pick another register. In tree-balance the two choices arrive within 2.9 ps of each other on core_clk and within 0.3 ps on ring_clk.
- Setup fell from +0.596 ns in route-read to +0.166 ns in ring-lift, because the ring's block at the west edge displaced input conditioning from the sample corner, and rose to +0.572 ns in chain-end, whose last repair keeps 0.5 ns of setup. The worst path of chain-end ran from the sequencer's state_q[0] into the NCO's nco_q[15]. In tree-balance that path starts at input conditioning's own idle flag and closes at +0.987 ns, and the worst path is the fold's ENG write data (u_fold.u_energy.energy[7] into eng_wdata[16]) at +0.375 ns (runs/ring_lift.rst, runs/chain_end.rst, runs/tree_balance.rst).
- The ring's tree carries nine sg13g2_buf_16 of delay after its root, so that its registers match the core_clk registers' mean arrival in shift. The flow balances the two trees on its placement estimate, and sign-off's extraction puts the ring's mean 0.012 ns after core_clk's at the slow corner and 0.023 ns after it at the fast one (tree-balance).
- Two sg13g2_buf_8 of the free-running clock tree (clkbuf_leaf_8_clock_tree and clkbuf_leaf_12_clock_tree) drive no load. The tree correction's moves left them, and they draw about 20 uW. A run that removed them (tree-trim) put RAW0's clock pin 1.5 ps over its 0.38 ns slew limit at the fast corner, so release 1.3 keeps them (runs/tree_trim.rst).
- The SoC top has not yet read the views or placed the macro.
