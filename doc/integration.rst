srr_rx integration notes
========================

srr_rx is a flat hard macro of 1,645.92 x 1,035.72 um on IHP SG13G2, signed off at 137.0 MHz in run release. These notes give what the SoC top needs to place, supply, clock and test it. The ports and their protocols are in the interface specification, and the function is in the specification.

Figures are from the whole sign-off run of route-cap unless a line names another source. Run release rebuilt the block from a clean checkout, and sign-off's record check found its recorded figures equal to route-cap's.

Placement and pins
------------------

- The macro is a 1.6:1 rectangle. Every wide interface is on the south edge, in the digital spine's order from west to east: smp_data, smp_valid, ks_data, ks_valid, ks_ready, res_data, res_valid, res_ready, core_clk, core_rst_n.
- The ring and scan pins are on the west edge, from south to north: ring_clk, ring_rst_n, ring_si, ring_shift, ring_capture, ring_update, ring_so, scan_en, test_mode, scan_in[7:0], scan_out[7:0]. The pin order file is flow/srr_rx.pins.
- South pins are on Metal4 and west pins on Metal3. Signals are routed on Metal2 to Metal5 above the cells' own Metal1, and the supply pins are on TopMetal1.
- The abstract obstructs Metal1 to TopMetal1 over the block. TopMetal2 carries no shape of the block and is free for the SoC.
- The six SRAMs stand in two rows of three along the north edge, flush with the core's north and east edges.

Clocks
------

core_clk runs at 137.0 MHz (7.299 ns) and ring_clk at 20 MHz. The two are asynchronous in functional mode. In scan shift both clock pins take the same 20 MHz tester clock, in phase.

The SoC's tree should see the block's clock pins with these insertion delays, from the pin to the clock pins of the registers and SRAMs.

=========== ================= ============ ========= ============
Clock       Corner            Minimum (ns) Mean (ns) Maximum (ns)
=========== ================= ============ ========= ============
core_clk    slow_1p08V_125C   1.241        1.772     1.972
core_clk    typ_1p20V_25C     0.814        1.147     1.272
core_clk    fast_1p32V_m40C   0.576        0.795     0.885
ring_clk    slow_1p08V_125C   1.020        1.481     1.688
ring_clk    typ_1p20V_25C     0.648        0.944     1.059
ring_clk    fast_1p32V_m40C   0.433        0.640     0.720
=========== ================= ============ ========= ============

The table is sign-off's, over the 3,727 core_clk and 282 ring_clk sinks, except the core_clk minimum. That one is at the RAW3 SRAM's clock pin, which the tree feeds ahead of the SRAM's read data registers on purpose. It is read from the clock-tree arcs of the Liberty views that ``make handoff`` wrote from route-cap's database, at a time when the views still kept the clock driver described below. The core_clk registers alone start at 1.660 ns at the slow corner and 0.746 ns at the fast one.

- The figures are without OCV derates. Sign-off adds 5% early and late on top.
- They include an sg13g2_buf_4 driving each clock pin, as the constraints drive every input. The hand-off Liberty views leave that driver out, because the SoC drives the pin with its own. Their clock-tree arcs therefore read lower by that driver's delay into the pin's net, and the SoC's driver sets the real figure.

Port timing
-----------

Sign-off counts every port budget from the mean clock arrival at the port registers, with a maximum delay as below and a minimum of 0 ns. An SoC tree that delivers the block's clock pin earlier than its own launching registers by the mean insertion delay therefore meets the block's hold as sign-off checked it.

The Liberty views state the hold that each input asks at the block's clock pin instead. An SoC that balances its tree to the block's clock pin must cover that hold on its side, with delay on the path or an earlier launch.

============== ======== ================ ================ ================
Ports          Clock    Budget (ns)      Pin hold, fast   Hold slack, fast
============== ======== ================ ================ ================
smp_data       core_clk 2.6 in           0.353 to 0.430   +0.217
smp_valid      core_clk 2.6 in           0.503            +0.125
ks_data        core_clk 3.6 in           0.390 to 0.414   +0.235
ks_valid       core_clk 3.6 in           0.446            +0.194
ks_ready       core_clk 3.6 out                           +0.234
res_data       core_clk 3.3 out                           +0.139
res_valid      core_clk 3.3 out                           +0.200
res_ready      core_clk 3.3 in           0.279            +0.383
ring_si        ring_clk 20 in            0.294            +0.171
ring_shift     ring_clk 20 in            0.343            +0.127
ring_capture   ring_clk 20 in            0.314            +0.151
ring_update    ring_clk 20 in            0.438            +0.052
ring_so        ring_clk 20 out                            +0.421
scan_in        core_clk 20 in (shift)    0.376 to 0.591   +0.051
scan_out       core_clk 20 out (shift)                    +0.187
============== ======== ================ ================ ================

- Pin hold is the time after the rising edge at the block's clock pin for which the input must stay stable. It is read from the fast functional Liberty view of route-cap's database, which still kept the clock driver, so views without it ask less. The scan_in figure is from that functional view, and the shift views give the shift mode's own figure.
- Hold slack is sign-off's at the fast corner with the 0 ns minimum delay, worst over both modes.
- Outside shift the scan pins carry the tightest functional budgets, 2.6 ns in and 3.3 ns out.
- core_rst_n and ring_rst_n are asynchronous. The constraints bound them at 7.299 ns from the pin and ask no hold.
- test_mode and scan_en must be held at 0 in functional mode, where sign-off takes them as constants.

The worst setup slack is +0.489 ns in func and +4.253 ns in shift, both at the slow corner. The worst hold slack is +0.043 ns at the fast corner in both modes.

Supplies and IR drop
--------------------

- The block has one supply pair, VDD and VSS, at 1.20 V nominal. The SRAMs' periphery and array supplies are joined to VDD inside the block.
- The supply pins are vertical TopMetal1 straps, 2.2 um wide, that span the core's height. There are 32 VDD and 33 VSS straps, each net every 50.4 um, with VDD and VSS 25.2 um apart. Four short VSS pieces lie in the channels between the SRAMs.
- The SoC joins them from TopMetal2. Its TopMetal2 straps run across the block, and TopVia2 connects them wherever they cross a strap of the same net.
- The 3% static IR-drop limit is shared between the block and the SoC, since their drops add. The block's own drop is 0.86 mV (0.072%) on VDD and 0.80 mV (0.066%) on VSS at 1.20 V with the workload's 27.1 mW. The SoC's grid must keep its part, down to the feed points, within what remains.
- Sign-off feeds the block where SoC TopMetal2 rows every 150 um, the first 75 um above the core's lower edge, would cross the straps. That gives 224 VDD and 235 VSS feed points in signoff/srr_rx.power.toml, written by ``make power-sources``. An SoC grid with sparser rows raises the block's share. The feed points should then be written again at the SoC's pitch (POWER_ROW_PITCH_UM) and the IR check run again.
- Power on the workload is 27.1 mW at the typical corner, of which 11.8 mW is in the clock network. The activity comes from a simulation without cell delays, so glitch power is left out.

Fill
----

- The rows are filled with sg13g2_fill_1 and sg13g2_fill_2 cells. The released database has no decap cells, and no density fill is drawn on any layer.
- Sign-off's DRC ran without the density rules. The kit's main rules gave 0 markers (route-cap), and its extra rules gave 0 errors in one run of their own on the released GDS (run release).
- The SoC's fill must therefore cover the block's area before the SoC's density check, which is the first density check that the block sees.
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

Full scan runs in 8 chains over all 4,007 flops. Chain i runs from scan_in[i] to scan_out[i].

========= ====== ==========================================================================
Chain     Flops  Clocks
========= ====== ==========================================================================
0         500    core_clk
1 to 3    501    core_clk
4         501    110 core_clk, then 281 ring_clk, then 110 core_clk, with a lockup latch at each change
5 to 7    501    core_clk
========= ====== ==========================================================================

The lockup latches are scan_lockup_0 and scan_lockup_1 (sg13g2_dllrq_1). The flow writes the chain order as scan_chains.txt in its work folder.

To shift, hold test_mode and scan_en high, hold both reset pins high, and drive core_clk and ring_clk from one 20 MHz clock in phase. scan_en opens every clock gate through its test pin. Each rising edge shifts every chain one place, so a bit at scan_in[i] leaves at scan_out[i] after as many edges as the chain has flops. The scan shift simulation (``make check-scan``) changed scan_in at the falling edge and shifted 64 bits through every chain of the final netlist (run release).

Shift is signed off at 20 MHz with 20 ns budgets on the scan pins. Capture, with test_mode high and scan_en low, is not a sign-off mode, so its timing was not checked. The SRAMs are not on the chains, and their BIST ports are tied inactive inside the block.

Hand-off views
--------------

``make handoff`` writes these views from the signed-off database into build/handoff.

======================= ===============================================================================
View                    Contents
======================= ===============================================================================
GDS                     the block with the kit's SRAM layouts merged in
LEF                     abstract of the die's size, every port as a pin on its layer and edge, obstructions on Metal1 to TopMetal1
Liberty, func           slow, typical and fast corners, each written in a session of its own
Liberty, shift          slow and fast corners, with the scan pins' shift budgets
Verilog netlist         the final netlist
CDL netlist             for the SoC's LVS, referring to the kit's cell and SRAM subcircuits, which stay in the kit
SPEF                    slow (maximum RC), typical and fast (minimum RC), from sign-off's extraction
SDC                     one per mode, self-contained, with the port budgets resolved to numbers
Pin order               flow/srr_rx.pins
Enable and broadcast    the enable and template broadcast paths in their own groups, with no exception
Reference model         model/srr_model.py, bit-exact, Python 3 with its standard library only
Feed points             the IR-drop feed points of signoff/srr_rx.power.toml
Manifest                every file with its sha256, the commit and the run that made it
======================= ===============================================================================

The Liberty views leave the clock ports' driving cell out, since the SoC drives those pins itself. In run route-cap the enable and broadcast report gave +3.097 ns (enable) and +5.196 ns (broadcast) of setup at the slow corner, and +0.217 ns and +0.286 ns of hold at the fast corner.

Known limits
------------

- No sign-off target is pending, and signoff/pending is empty.
- Two mutants survive in the sign-off run. Both are argued to change no output, but sign-off's proof did not finish within its time limit, so they stay listed as survivors (verification note, results).
- Scan capture is neither timed nor simulated, because shift is the only test mode of the sign-off.
- The handshake's clock ratio was run at the functional ratio only. A slower core_clk is outside the specification (verification note, not covered).
- A ring capture during a core reset, or after one shorter than three ring_clk cycles, may read the old last_status and fold_max. The status pair is cleared asynchronously and is status only (interface specification, requests that meet).
- Density was not checked, because sign-off's DRC runs without the density rules. The SRAMs were checked only at their edges, because DRC and LVS take them as black boxes.
- IR drop is static, as sign-off computes it. Dynamic drop was not analysed.
- The SoC top has not yet read the views or placed the macro.
