srr_rx integration notes
========================

These notes are for the SoC top that places srr_rx. The ports and their protocols are in the interface specification, the function in the specification.

Views
-----

``make`` builds the hand-off views under build/handoff from the committed sources: GDS, LEF, Liberty at the slow and fast corners, the final netlist, SPEF and the SDC of each mode. The pin order is flow/srr_rx.pins, and the reference model is model/srr_model.py. Until the block is signed off, the views come from the best database that the flow has reached, and the README says which.

Placement and pins
------------------

- The macro is a 1.6:1 rectangle with every wide interface on its south edge, in the digital spine's order from west to east: smp_data, smp_valid, ks_data, ks_valid, ks_ready, res_data, res_valid, res_ready, core_clk, core_rst_n. The ring and scan pins are on the west edge.
- South pins are on Metal4 and west pins on Metal3. The block routes signals on Metal1 to Metal5 only.
- VDD and VSS are TopMetal1 straps across the block. TopMetal2 is free for the SoC, which joins the straps from above.
- The static IR-drop limit of 3% is shared between the levels: the block's own drop is reported in the README, and the SoC grid must keep its part within what remains.

Clocks and timing
-----------------

- core_clk is 137.0 MHz (7.299 ns), ring_clk 20 MHz, asynchronous to each other in functional mode. The block's port budgets are counted from the mean clock arrival at its port registers: inputs 2.6 ns on the sample bus, 3.6 ns on the keystream port, 3.3 ns on res_ready, outputs 3.6 ns on ks_ready and 3.3 ns on the result port, 20 ns on the ring pins.
- In scan shift both clocks run at 20 MHz in phase. Chains that cross from one clock to the other carry a lockup latch.
- The handshake between the ring and the core assumes core_clk at least three times faster than ring_clk.

Configuration
-------------

- Load the ring with the configuration, bit 0 first, then pulse ring_update. Capture and shift out to read back the configuration and the status. After a core reset the block takes no keystream word until the next update has been loaded, so the keystream engine must restart its session at a measurement boundary before that update.
- The template's pulse pairs (nibble bit 3) have a sidelobe two samples from the main lobe, with about one ninth of its energy. With guard below 2, an early_shift of 3 or more can reject a clean single path as EARLY_ENERGY, and an fp_shift of 3 or more can move fp_p two taps early. Choose guard of at least 2, or thresholds that allow for it.
- The AFE must keep the sample stream running through the final sub-burst's whole period: the block counts out that period before it takes the next measurement's keystream.
