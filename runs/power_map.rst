Power map of chain-end
======================

Release 1.2 (run chain-end) drew 27.05 mW on the bench's workload at the typical corner in sign-off. ``make power-report`` (scripts/power_map.py and scripts/power_map.tcl) reads sign-off's own power table, activity and typical parasitics of that run, walks the routed database's clock tree, and simulates the workload on the final netlist in Verilator (tests/power/srr_rx_power_tb.sv, the locked bench with a probe beside it) for what happens in each cycle. It was run as::

  make power-report POWER_MAP_SIGNOFF=build/signoff/chain_end POWER_MAP_RESULTS=build/flow4/results/ihp-sg13g2/srr_rx/base

It took 77 s with the simulation's build in hand (244 s without). ``make power-report-bad`` feeds it a power table with one line cut short and a missing activity file, and passes only when it rejects both (seen). Icarus cannot build the locked bench (it rejects ``case ... inside``), so the simulation runs in Verilator with a copy of the kit's cell models whose specify blocks are removed and whose flops drive Q 100 ps late. The simulated enable duties of all 125 gates agree with sign-off's activity within 0.02 points, and no flop changed in a cycle in which its gate was shut.

By group and by unit
--------------------

The groups add to sign-off's 27.053 mW exactly. Clock buffers are charged to the unit whose registers they clock.

================================ ====== ========= ======== ========= ========= =======
Unit                             Flops  Flops mW  Gates mW Bufs mW   Logic mW  Total
================================ ====== ========= ======== ========= ========= =======
lane groups                      1,296  3.882     0.259    3.338     1.578     9.057
input conditioning               369    2.459     0.038    2.187     1.294     5.978
delay line                       322    2.385     0.038    1.447     0.000     3.870
clock cells of several units     0      0.000     0.006    2.157     0.000     2.163
template and sequencer           208    0.703     0.029    0.953     0.043     1.728
no unit (resets, repair, decap)  4      0.014     0.000    0.000     1.199     1.213
SRAM pin registers               325    0.331     0.027    0.411     0.075     0.845
SRAM macros                      0      0.000     0.000    0.000     0.744     0.744
fold                             182    0.233     0.021    0.203     0.070     0.527
all others                       1,301  0.377     0.060    0.409     0.080     0.926
================================ ====== ========= ======== ========= ========= =======

The clock network's 11.58 mW, split:

=================================== ====== ========== ======== ======= ======= =======
Part                                Cells  Wire (um)  Internal Sw wire Sw pins Total
=================================== ====== ========== ======== ======= ======= =======
core_clk root and trunk             2      933        0.040    0.021   0.010   0.071
core_clk free-running tree          58     11,601     1.023    0.352   0.224   1.600
core_clk clock gates                122    1,109      0.342    0.009   0.127   0.478
core_clk branch buffers             321    50,074     2.295    0.666   1.058   4.020
core_clk leaf buffers               701    67,120     3.949    0.619   0.671   5.240
core_clk dummy loads                81     0          0.038    0.000   0.000   0.038
ring_clk tree                       145    9,858      0.101    0.015   0.022   0.138
=================================== ====== ========== ======== ======= ======= =======

Every buffer of the tree below the trunk is an sg13g2_buf_16 (1,184 of them), and their internal power (7.4 mW) is two thirds of the clock network. A leaf buffer drives at most 8 clock pins and about 100 um of wire, a load that a buf_4 drives well within the clock slew limit. The "sw pins" column is mostly the next buf_16's 17 fF input. This is the first change of the plan (specification, power).

Clock gates
-----------

The heaviest branches (gate, its buffers and its flops' clock pins), with the enable's duty and the share of openings in which the bank changes:

============================================ ===== ====== ====== ===== ======= =======
Gate                                         Flops Open   Change Bufs  Wire um Branch
============================================ ===== ====== ====== ===== ======= =======
u_front.u_input.u_table_gate                 104   75.4%  100.0% 31    3,400   0.910
u_front.u_input.u_angle_gate                 80    75.4%  100.0% 27    2,399   0.859
u_front.u_input.u_product_gate               64    75.4%  98.7%  21    2,036   0.684
u_front.u_delay_line.g_slot[3].u_slot_gate   56    75.4%  98.6%  13    1,344   0.498
u_front.u_delay_line.g_slot[5].u_slot_gate   56    75.4%  98.6%  13    1,197   0.495
u_front.u_input.u_drot_gate                  56    75.4%  98.7%  13    1,257   0.492
u_front.u_delay_line.g_slot[4].u_slot_gate   56    75.4%  98.6%  11    988     0.456
u_front.u_input.u_smp_gate                   48    75.4%  98.6%  11    1,116   0.419
u_front.u_delay_line.g_slot[2].u_slot_gate   56    75.4%  98.7%  9     934     0.417
u_front.u_delay_line.g_slot[1].u_slot_gate   56    75.4%  98.7%  9     979     0.416
u_front.u_delay_line.g_slot[6].u_slot_gate   42    75.4%  96.4%  17    1,098   0.403
u_front.u_sequencer.u_count_gate             34    74.6%  100.0% 15    924     0.325
u_front.u_template.u_template_gate           22    75.4%  48.9%  7     404     0.195
============================================ ===== ====== ====== ===== ======= =======

The 125 gates' branches draw 13.4 mW, 5.4 mW of it the flops' clock pins. The lane gates open only in the window (35.2%), the back end's gates in their busy cycles (13 to 29%), and the check, result, shadow and ring gates hardly at all. The gates of input conditioning, the delay line, the sequencer's counters, the template and the broadcast registers open on every en cycle (75.4% of all cycles), and their banks change in nearly every one of them.

Outside the window
------------------

In the workload a sub-burst lasts 137 enabled cycles and the lanes add in 64 of them. 53.3% of the openings of the en-gated banks fall in the other 73, where the map puts 5.5 mW of branch power (the branch power times that share, an estimate that counts every opening alike). Which of their values a later cycle reads:

- The derotator stages (angle, table, products, saturation) and the delay line's slots: no value loaded after sub-burst cycle WDLY + L + 2 is read. The next sub-burst's first add finds its own cycle 0 in the oldest tap, and every later add reads later groups, so these loads are lost. In the map they cost 3.0 mW of branch power there, and the derotator's logic behind them (1.3 mW over the whole workload) toggles with them. This is the plan's sample span.
- The sample pin registers: their values are read only in the span too, but the specification makes them load every valid cycle (DR1), and gating them by the span would need the span a cycle ahead. They cost 0.22 mW outside the window and are left.
- The NCO phase register: every value is read by the next, because the phase accumulates, so it runs (0.09 mW).
- The sequencer's counters: they count the period and must run (0.17 mW).
- The template pipeline and the six broadcast registers: they load zeros after the window, and change in under half of their openings. Gating them by the span would save about 0.47 mW, and was left.
- The drain, fold and back-end gates open only outside the window by design; that is their work.

The SRAMs draw 0.74 mW. COH and ENG are selected in about 26% of the cycles and written in 13%, the RAW macros selected in 3.5 to 6.2%. A_MEN selects a macro when high (its Liberty charges no clock edge with A_MEN low beyond 1.1 pJ), so an idle SRAM already costs nearly nothing, and the select was left as it is.

Notes
-----

- The flops' clock-pin power as sign-off computes it is about twice one Liberty clock-pin table: a flop whose data never toggles draws 5.9 uW. The map reproduces sign-off's figure for the 277 such flops exactly only by adding the table without a condition to the conditional ones. If that were counted once, the sequential group would read about half as much. We did not look further into the timer's method.
- The tree builder's 122 dummy loads sit in sign-off's clock group and count as buffers here.
- Three gates (u_check.u_control_gate, u_fold.u_capture_gate and u_result.u_sequence_gate) clock registers of the SRAM pin rows as well as their own unit's, so they land in the shared row.
- The map finds the root, trunk and free-running tree by the flow's names (clock_root, clock_trunk_end, ring_clock_*, clkbuf_regs_*); a rename in the clock-tree scripts would move cells between rows.
