Runs fill-read, lift-fill and fill-decap: the block's own density fill
======================================================================

Run fill-read draws the block's own density fill into a copy of route-read's GDS (build/snap_read/6_final.gds) and judges it with the kit's density deck and with sign-off's DRC and LVS. The abstract obstructs Metal1 to TopMetal1 over the whole die, so no SoC fill reaches those layers inside the block, and the block must meet density there itself. TopMetal2 belongs to the SoC and carries no fill. The SRAMs stay as the kit draws them.

The kit's filler
----------------

We ran the kit's filler from its installed path on the unfilled GDS, with PDK=ihp-sg13g2 and KLAYOUT_PATH at the kit's klayout folder::

  klayout -n sg13g2 -zz -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py -rd output_file=kit_plain.gds read.gds
  Start filling ActGatP
  Start filling Metal
  Start filling TopMetal
  Filling M1
  ...
  Filling M5
  Exit status: 0

It ran 8 min 57 s and wrote a GDS of exactly the input's size (48,591,736 bytes) with no fill shape on any layer. Its three macros (sg13g2_filler_ActGatP, _Metal and _TopMetal) fill only ``EdgeSeal.holes``, the inside of a seal ring on layer 39/0, and a block has none. Its only options are no_activ, no_metal and no_topmetal, so none of them gives it an area.

To see whether its patterns would serve once given an area, we ran it again on a run-time copy with a temporary EdgeSeal frame 1 um inside the die edge, nofill markers over the cell outlines (Activ, GatPoly) and the SRAMs (NoMetFiller), and TopMetal2:nofill over the die. It took 9 min 28 s and drew fill, but every metal stayed under its 35% minimum and TopMetal1 under 25% (table below). Its fixed squares on one raster find little room between routed wires. We therefore fill with our own script, built on KLayout's fill_region.

The block's fill
----------------

flow/fill.py reads KLayout's merge and writes the filled GDS. It computes the free area of each layer in 200 um tiles and lays rectangular patterns over the whole die on fixed rasters from the die corner, each again shifted by half a pitch, or by quarters across a bar. Every box is thus on the 5 nm grid and one fill space from its neighbours. The fill goes into the top cell as plain boxes on the kit's filler purposes (datatype 22).

============ =============================== ====================================== ===========================
Layer        Distance to drawn shapes (um)   Patterns, width x height / space (um)  Inside the die edge (um)
============ =============================== ====================================== ===========================
Activ        0.42 Activ, 1.1 GatPoly, Cont   4.9 x 4.9 down to 1.5 x 1.5 / 0.6      1.5, outside the cells
GatPoly      1.1, and 0.8 to Activ fill      5.0 x 1.4, 1.4 x 1.4 / 0.8             1.5, outside the cells
Metal1 to 3  0.42                            4.0 x 4.0 / 0.6, bars 1.0 x 4.9 / 0.6  0.5
Metal4 and 5 0.42                            4.0 x 4.0 / 1.0, bars 1.0 x 4.9 / 0.6  0.5
TopMetal1    3.0                             10 x 10, 5 x 10, 5 x 5 / 3.05          3.05
============ =============================== ====================================== ===========================

The distances are the kit filler's, and every layer also keeps that distance from the SRAM outlines. On route-read it takes 6 to 7 min on one thread and 0.7 GB. Two runs gave byte-identical GDS files (sha256 9782876c...). A run of the make recipe on a GDS without the srr_rx top cell stopped with ``RuntimeError: fill: ... has no top cell srr_rx`` and left no output.

Our first version let KLayout choose an origin for each free polygon (fill_region_multi). Sign-off's DRC with the extra rules (53 min) then found fill closer than 0.42 um to other fill, 94 times on Metal2, 83 on Metal3, 19 on Metal4 and 8 on Metal5 (M2Fil.b to M5Fil.b). The boxes also lay off the 5 nm grid. KLayout keeps no fill space between boxes of different origins, which a small test region showed as well. The fixed rasters cured both.

Density
-------

The kit's density deck (rule_decks/density.drc, deep mode, with the tech JSON of the kit) over the die's extent, 1,704,712 um2. Global densities in percent:

========== ========== ==================== ========= ==============
Layer      route-read Kit filler, framed   fill-read Limits
========== ========== ==================== ========= ==============
Activ      32.53      32.93                34.09     35 to 55
GatPoly    20.68      20.92                20.68     15 minimum
Metal1     29.00      29.49                38.11     35 to 60
Metal2     11.85      22.97                38.45     35 to 60
Metal3     14.70      22.75                40.08     35 to 60
Metal4     10.92      24.45                46.24     35 to 60
Metal5     6.57       20.84                41.52     35 to 60
TopMetal1  8.64       21.87                32.22     25 to 70
TopMetal2  0.00       0.00                 0.00      25 to 70
========== ========== ==================== ========= ==============

The deck ran 37 rules: AFil.g, g1, g2, g3, GFil.g, M1.j to M5.j and M1.k to M5.k, M1Fil.h to M5Fil.h and M1Fil.k to M5Fil.k (800 x 800 um windows, 25% to 75%), TM1.c, TM1.d, TM2.c, TM2.d, LBE.i and Slt.i on Metal1 to TopMetal2. On fill-read only two fail, each with one marker over the whole die::

  fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (822.96, 517.86) in srr_rx
  fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (822.96, 517.86) in srr_rx

- TM2.c cannot be met by the block, since TopMetal2 belongs to the SoC, which must draw it over the block.
- AFil.g misses by 0.91 points, 15,500 um2 of Activ. Inside the rows the kit's Activ fill distances leave no room at all: the free area is 48,706 um2 whether or not the cell outlines are taken out. That area is the die margin and the SRAM halos, 2.9% of the die. Reaching 35% would take 42,100 um2 of fill there, 86% of it, while the fill's width and space rules let 26,626 um2 fit. The Activ must come from the rows, for example decap cells in place of filler cells (sg13g2_decap_4 is 48.7% Activ within its outline, sg13g2_fill_2 29.5%), or the SoC must carry the shortfall in the chip's global Activ density. The local Activ rules (AFil.g2, AFil.g3) pass.
- GatPoly gets no room, because Activ fill takes the free area first. The cells hold GatPoly at 20.68%, above its 15% minimum.

Activ on the release design
---------------------------

make gds now draws the fill after KLayout's merge (flow/fill.mk). Run lift-fill did so on ring-lift's database and passed the whole sign-off run on the filled GDS, DRC (main rules) and LVS included. The kit's density deck on that GDS still found Activ short::

  Activ      Density % = 34.07%  [Min = 35.00%,  Max = 55.00%]

The cause is the one found in fill-read. The rows hold logic, 13,299 decap cells in selected gaps and about 170,000 fill cells, and sign-off allows no Activ fill over a cell. An sg13g2_decap_8 is 44% Activ within its outline (6.36 of 14.5 um2) and an sg13g2_fill_2 29%. flow/decap.tcl therefore now places decap cells in every gap of the rows, still keeping eight sites per gap for an ECO buffer. Run fill-decap rerouted ring-lift's database from global route with that rule: 48,208 decap cells (599,685 um2, 79.0% of the whitespace) where ring-lift had 13,299.

========== ========= ========== ==============
Layer      lift-fill fill-decap Limits
========== ========= ========== ==============
Activ      34.07     39.41      35 to 55
GatPoly    20.71     24.99      15 minimum
Metal1     38.14     40.81      35 to 60
Metal2     38.77     38.77      35 to 60
Metal3     40.37     40.37      35 to 60
Metal4     45.27     45.27      35 to 60
Metal5     40.13     40.13      35 to 60
TopMetal1  32.22     32.22      25 to 70
TopMetal2  0.00      0.00       25 to 70
========== ========= ========== ==============

These are global densities from the kit's density deck run alone on each GDS. fill-decap's whole sign-off run on its filled GDS gave SIGNOFF PASS (recorded), with 0 markers of the main rules and LVS clean. Setup moved from +0.166 to +0.172 ns and hold from +0.011 to +0.009 ns against ring-lift, since detailed routing ran again around the new cells. Leakage rose from 0.018 to 0.046 mW and the total from 27.02 to 27.05 mW.

Sign-off's DRC with the density and the kit's extra rules ran on fill-decap's GDS in a run of its own (a scratch configuration like fill-read's, with files.gds and files.odb on fill-decap's, ``signoff run ... -j 3 --only drc``, 35 min)::

  pass gds/wires 0 shapes of the database are missing from the GDS
  pass gds/cells 0 cells differ between the GDS and the database
  pass deck ran 862 KLayout rules, density; markers in .../density_decap/run/drc
  fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (822.96, 517.86) in srr_rx

Every rule of the main, extra and density decks passed except TopMetal2's global minimum, which the block cannot meet because TopMetal2 belongs to the SoC. The 37 density rules that ran are those listed under fill-read, among them the local window rules of every layer.

Sign-off DRC and LVS on fill-read
---------------------------------

A scratch configuration, build/fill_h2/density.toml, is signoff/srr_rx.toml with files.gds on the filled GDS, files.odb on route-read's database, and decks.density and decks.extra_rules true. ``signoff run build/fill_h2/density.toml -j 3 --only drc`` took 50 min::

  pass gds/wires 0 shapes of the database are missing from the GDS
  pass gds/cells 0 cells differ between the GDS and the database
  pass deck ran 862 KLayout rules, density; markers in .../build/fill_h2/density_run/drc
  fail rule/AFil.g ...
  fail rule/TM2.c ...

No KLayout rule of the main or extra decks fired, so the fill breaks no spacing, width or enclosure rule. LVS on the same GDS, ``signoff run build/fill_h2/lvs.toml -j 1 --only lvs``, passed in 6 min (10 of 10 items, no short and no open), so no fill touches a wire.

Fill capacitance
----------------

The fill stands 0.42 um from drawn metal on Metal1 to Metal5 and more than 3.05 um from drawn TopMetal1. We measured no fill closer on any layer. On the signal wires of Metal2 to Metal5 (top-cell shapes narrower than 0.6 um), the share of wire edge with fill within a distance, and the share of wire area with fill directly above or below, was:

========= ======= ======= ======= ========== ========== ================
Layer     0.5 um  1.0 um  2.0 um  Fill above Fill below Added (fF/um)
========= ======= ======= ======= ========== ========== ================
Metal2    2.4%    25.0%   68.1%   10.8%      2.9%       0.0054
Metal3    2.3%    20.6%   53.8%   34.3%      12.7%      0.0163
Metal4    4.6%    40.3%   81.0%   33.4%      14.9%      0.0215
Metal5    3.6%    33.5%   70.8%   28.5%      32.8%      0.0176
========= ======= ======= ======= ========== ========== ================

This is an estimate. The added capacitance per um of wire takes, from the platform's OpenRCX pattern rules (IHP_rcx_patterns.rules), the rise in a minimum-width wire's capacitance when a neighbour moves from 2.52 um to 0.42, 0.735 or 1.47 um on one side, and when a full plane appears above or below. Each is weighted by the measured share. The fill counts as grounded, so the figure is high for floating fill. Each net of route-read's DEF then gets its length on each layer times that figure, 21.7 pF in all against 261 pF of net capacitance in sign-off's slow SPEF. We spread each net's share over its ground capacitances in copies of sign-off's SPEF files and timed route-read's database with the project's report session (flow/report_session.tcl):

==================== ===================== ================
Check                route-read, sign-off  with fill, est.
==================== ===================== ================
Setup, slow, func    +0.596 ns             +0.457 ns
Hold, fast, func     +0.027 ns             +0.033 ns
Hold, fast, shift    +0.027 ns             +0.033 ns
Hold, slow, func     +0.222 ns             +0.212 ns
==================== ===================== ================

The worst setup path (u_shadow.cfg[82] to u_back.u_check.state[0]) arrives 0.171 ns later and its capture clock 0.031 ns later. Its fanout chain of sg13g2_buf_1 drives long nets. The worst hold endpoint (u_back.u_drain.word[5] SCD) gains, since its data slows more than its clock. The fill could thus cost up to about 0.14 ns of setup slack and leaves hold no worse. Sign-off extracts from the database, which holds no fill, so its timing does not see the fill.

We repeated the estimate with the same scripts on fill-decap's database, its filled GDS and sign-off's SPEF of that database. The fill again stands 0.42 um from drawn metal on Metal1 to Metal5 and more than 3.05 um from drawn TopMetal1.

========= ======= ======= ======= ========== ========== ================
Layer     0.5 um  1.0 um  2.0 um  Fill above Fill below Added (fF/um)
========= ======= ======= ======= ========== ========== ================
Metal2    2.3%    24.4%   67.2%   10.3%      2.2%       0.0051
Metal3    2.3%    20.0%   52.3%   31.5%      12.2%      0.0153
Metal4    3.9%    35.5%   76.7%   29.8%      13.6%      0.0193
Metal5    3.5%    31.3%   70.5%   29.4%      30.6%      0.0172
========= ======= ======= ======= ========== ========== ================

The estimate adds 22.1 pF to the 33,778 nets against 282.5 pF in sign-off's slow SPEF, 7.8%.

==================== ===================== ================
Check                fill-decap, sign-off  with fill, est.
==================== ===================== ================
Setup, slow, func    +0.172 ns             -0.052 ns
Hold, fast, func     +0.009 ns             +0.014 ns
Hold, fast, shift    +0.009 ns             +0.014 ns
Hold, slow, func     +0.161 ns             +0.154 ns
==================== ===================== ================

The worst setup path is the same with and without fill, the sequencer's state_q[0] into the NCO's nco_q[15]. Its start flop, an sg13g2_sdfrbpq_1, drives a net of 756 um, 533 um of it on Metal5. With the fill its load rises from 158 to 171 fF and its output slew from 0.998 to 1.078 ns, and the data arrives 0.246 ns later. Only that endpoint would fail. The next, the check's path gate, keeps +0.317 ns (+0.460 ns without fill). With the corner's 1.12 and 0.88 capacitance factors applied to the added capacitance as sign-off applies them to its own, setup reads -0.079 ns.

So on the released database the fill may cost the worst path more than its measured margin. The estimate counts the fill as grounded, which overstates floating fill, and it rests on pattern rules, not on an extraction with the fill, which no run made. The cause is one weak register driving a long net, and the fix would be to buffer or upsize it (an ECO on the routed database) or to keep the fill further from that net. Neither was run before the release, and the README and the integration notes list it as open.

Run chain-end then made the last setup repair keep 0.5 ns, which took this path to +0.572 ns in sign-off. The estimate's scripts are now committed (make fill-estimate), with the corner factor applied, and on chain-end's database it gives +0.321 ns with the fill (runs/chain_end.rst). Its density and extra rules ran again on chain-end's GDS with the same result as here, only TM2.c failing.

Not checked
-----------

- fill-read ran on a copy of route-read's GDS, not through ``make gds``. lift-fill and fill-decap ran through make gds and a whole sign-off run.
- Timing with the fill rests on the estimate above. No extraction with the fill was run. The estimate's scripts (wire edges and overlaps measured in KLayout, the pattern-rule lookup, the scaled SPEF copies and their timing sessions) were scratch scripts in the build folder when these tables were made. make fill-estimate now runs the same method from committed scripts (runs/chain_end.rst), and was not run on route-read or fill-decap.
- The SRAMs are black boxes to DRC and LVS, and the density deck reads their drawn layers as the kit ships them.
