srr_rx integration notes
========================

These notes are for the SoC top that places srr_rx. The ports and their protocols are in the interface specification, the function in the specification.

Views
-----

``make handoff`` builds the hand-off views under build/handoff from the committed sources: GDS, LEF, Liberty at the slow, typical and fast corners, the final netlist, a SPEF for each of those corners and the SDC of each mode. Each Liberty view is written in a session of its own, so the fast view carries the fast corner's clock-to-output. The SPEF is extracted with the kit's nominal rules, and its capacitance unit carries the factor of the corner (1.12 at slow, 0.88 at fast). The views leave the clock ports' driving cell out, since the SoC drives them itself. The pin order is flow/srr_rx.pins, and the reference model is model/srr_model.py. Until the block is signed off, the views come from the best database that the flow has reached, and the README says which.

Placement and pins
------------------

- The macro is a 1.6:1 rectangle with every wide interface on its south edge, in the digital spine's order from west to east: smp_data, smp_valid, ks_data, ks_valid, ks_ready, res_data, res_valid, res_ready, core_clk, core_rst_n. The ring and scan pins are on the west edge.
- South pins are on Metal4 and west pins on Metal3. The block routes signals on Metal1 to Metal5 only.
- The rows are filled with filler cells (sg13g2_fill_1 and sg13g2_fill_2, no decap), but no metal or Activ fill is drawn. The block's GDS passes the kit's main and extra DRC rules without the density rules, so the SoC's fill must cover the block's area before the density check.
- VDD and VSS are TopMetal1 straps across the block. TopMetal2 is free for the SoC, which joins the straps from above.
- The static IR-drop limit of 3% is shared between the levels: the block's own drop is reported in the README, and the SoC grid must keep its part within what remains.
- The block's drop is computed with its supply fed where SoC TopMetal2 straps would cross its TopMetal1 straps, in rows every 150 um from 75 um above the core's lower edge (signoff/srr_rx.power.toml, written by ``make power-sources``). An SoC grid with sparser TopMetal2 rows raises the block's share, and the feed points should then be regenerated at the SoC's pitch.

Clocks and timing
-----------------

- core_clk is 137.0 MHz (7.299 ns), ring_clk 20 MHz, asynchronous to each other in functional mode. The block's port budgets are counted from the mean clock arrival at its port registers: inputs 2.6 ns on the sample bus, 3.6 ns on the keystream port, 3.3 ns on res_ready, outputs 3.6 ns on ks_ready and 3.3 ns on the result port, 20 ns on the ring pins.
- The clock insertion delay inside the block is about 1.77 ns at the slow corner and 0.81 ns at the fast corner (mean at the registers, run route-cap). The Liberty views therefore ask for hold time at the inputs (about 0.5 ns on smp_valid at the fast corner), which the SoC's tree must allow for.
- In scan shift both clocks run at 20 MHz in phase. Chains that cross from one clock to the other carry a lockup latch.
- The handshake between the ring and the core assumes core_clk at least three times faster than ring_clk.

Configuration
-------------

- Load the ring with the configuration, bit 0 first, then pulse ring_update. Capture and shift out to read back the configuration and the status. After a core reset the block takes no keystream word until the next update has been loaded, so the keystream engine must restart its session at a measurement boundary before that update.
- The template's pulse pairs (nibble bit 3) have a sidelobe two samples from the main lobe, with about one ninth of its energy. With guard below 2, an early_shift of 3 or more can reject a clean single path as EARLY_ENERGY, and an fp_shift of 3 or more can move fp_p two taps early. Choose guard of at least 2, or thresholds that allow for it.
- The AFE must keep the sample stream running through the final sub-burst's whole period: the block counts out that period before it takes the next measurement's keystream.
