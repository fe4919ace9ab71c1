SRAM read registers at their pins, decap cells, no blanket margins
==================================================================

The whole flow from synthesis to GDS (``make gds``, 8 threads, 30 min), then the whole sign-off run (``signoff run signoff/srr_rx.toml -j 8 --record``, 11 min), the project's own scripts, and the timing and SRAM pin reports on sign-off's parasitics (``make paths-report sram-report``). Against run route-cap the flow changed in five places:

- flow/place_guide.tcl sets each SRAM's read data registers, its read gate and read_q into the rows below its pins before global placement and holds them fixed through it (188 registers, each within 4.2 um of its pin's column). flow/place_release.tcl frees them again for legalization and repair.
- flow/route.tcl no longer sets a slew margin (65%) or a capacitance margin (50%) at global-route repair. The hold margin of 0.06 ns stays.
- flow/post_cts.tcl still buffers every SRAM input that logic drives (258 buffers), now with route-guide's evidence in its comment.
- flow/decap.tcl places the kit's decap cells after the last repair and before detailed routing.
- flow/cts.tcl puts a root buffer for ring_clk beside its pin, so that the port's own net is short for the timing views (the Liberty views had differed from flat timing by up to 28 ps on the ring ports). A later step of the flow moved it: in the routed database it stands at (487.68, 189.00) um, about 480 um east of the pin, and the port's net carries 100.5 fF at the slow corner. It already stands there in the clock-tree stage's database, while no detailed placement of that stage moves a cell more than 64 um, so the tree builder, which was given the buffer's output net as a root, is the likely cause. The buffer is not held fixed, and holding it fixed through the tree stage is the next change. The ring ports' views now differ from flat timing by up to 17 ps, inside the check's 20 ps.

Run route-guide went first and held the launching registers at the pins too. It passed sign-off but lost 0.32 ns of setup and 0.027 ns of hold, and that database was not kept. Its record is route_guide.rst.

Sign-off
--------

::

  PASS  electrical   19 of 19 items passed, 155 s
  PASS  slack        39 of 39 items passed, 158 s
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  SIGNOFF PASS srr_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... die_area_um2=1.7047e+06 ... power_mw=27.213 period_ns=7.299 setup_slack_ns=0.59626 hold_slack_ns=0.026591

The die is 1,645.92 x 1,035.72 um (1,704,712 um2), inside the goal of 1,705,000 um2.

=============================== =================== ===================
Figure                          route-cap           route-read
=============================== =================== ===================
Setup WNS, func slow            +0.489 ns           +0.596 ns
Setup WNS, shift slow           +4.253 ns           +4.472 ns
Hold WNS, fast (both modes)     +0.043 ns           +0.027 ns
Endpoints within 5% of period   0                   0
SRAM output load, worst         49.4 fF (RAW0)      11.5 fF (RAW2)
SRAM input slew, worst          0.100 ns (RAW1)     0.103 ns (RAW3)
Placed cells                    34,029              33,820
Utilization                     52.4%               52.2%
Decap cells                     none                13,125
Static IR drop, worst rail      0.072%              0.077%
Power, workload, typical        27.1 mW             27.2 mW
Clock slew at typical, worst    93.1 ps             95.7 ps
Wire length                     1,509,190 um        1,510,679 um
Global route with repair        43 min (release)    2.6 min
=============================== =================== ===================

The own scripts pass on this database: floorplan targets, scan shift (8 chains, 64 bits through each), four-state reset on the RTL and the final netlist, the gating share on the synthesized and the final netlist (3,906 of 4,007 flops, 97.5%), and the enable and broadcast report::

  Group      Endpoints Gate enables Registers Setup slow  Hold slow Setup fast  Hold fast
  enable            98           73        25      2.554      0.473      5.392      0.156
  broadcast         60            0        60      5.404      0.909      6.459      0.281
  lanes           1104           48      1056      2.354      0.712      5.240      0.238
  No exception covers an enable or broadcast path.

SRAM pins
---------

Route-cap is the database before the change, route-read the one after it (``make sram-report``, slow corner for loads, slews and setup, fast corner for hold, func mode). Distances are Manhattan, from the pin to the register's origin.

================================= ============ ============ ============ ============ ============ ============
Figure (route-cap / route-read)   RAW0         RAW1         RAW2         RAW3         COH          ENG
================================= ============ ============ ============ ============ ============ ============
Longest pin net (um)              261 / 33     183 / 44     239 / 49     138 / 25     72 / 38      157 / 47
A_DOUT load, worst (fF)           49.4 / 7.8   29.9 / 9.5   28.8 / 11.5  31.7 / 7.5   15.0 / 9.7   29.9 / 11.2
Input slew, worst (ns)            .085 / .090  .100 / .101  .086 / .088  .092 / .103  .081 / .089  .085 / .087
Read path setup (ns)              1.34 / 1.87  1.46 / 1.66  1.53 / 1.78  1.71 / 1.88  1.67 / 1.63  1.61 / 1.65
Write path setup (ns)             4.39 / 4.39  4.64 / 4.63  4.29 / 4.27  3.75 / 4.02  5.24 / 4.92  4.60 / 4.57
A_DIN hold, fast (ns)             .132 / .151  .104 / .122  .229 / .256  .050 / .165  .140 / .070  .147 / .079
Other inputs hold, fast (ns)      .314 / .352  .149 / .203  .130 / .115  .304 / .368  .107 / .087  .108 / .062
Buffers on pins (on A_DOUT)       118 (14) /   107 (2) /    137 (7) /    111 (0) /    90 (0) /     83 (0) /
                                  93 (0)       102 (0)      123 (0)      96 (0)       103 (0)      94 (0)
Farthest read register (um)       313 / 31     268 / 46     252 / 48     137 / 26     74 / 36      155 / 45
Farthest write data launch (um)   624 / 634    684 / 677    1141 / 1134  455 / 465    79 / 54      116 / 102
================================= ============ ============ ============ ============ ============ ============

- Every read data register now lies within 50 um of its A_DOUT pin, and no A_DOUT net carries a buffer. The worst load fell from 49.4 to 11.5 fF of the 64 fF limit, and the read paths of the north row gained 0.2 to 0.5 ns.
- The launching registers stay with the placer. Of COH's and ENG's 51 and 54 launching registers, 37 and 40 serve that SRAM alone, and the placer kept their write data within 54 and 102 um. The other 14 (the shared address and pair_write) and 44 of each RAW SRAM's 46 serve several SRAMs, so no position is near all of their pins. The RAW write data runs up to 1,134 um to RAW2.
- The RAW write data no longer sets the worst figure of its kind. Its worst slew is 0.098 ns (RAW1 A_DIN[10]) against 0.103 ns on RAW3 A_ADDR[6], and its worst hold 0.122 ns (RAW1 A_DIN[5]) against 0.062 ns on ENG A_ADDR[6] and 0.027 ns at the block's worst endpoint. The RTL therefore stays as frozen, with one net per bit to all four RAW SRAMs.

Margins and buffers
-------------------

- Slew margin, off. It was set for the SRAM inputs (run route-slew). With a buffer below every driven SRAM input the worst input slew is 0.103 ns of 0.595, and no other net came near its limit.
- Capacitance margin, off. It was set for RAW0's far read registers (run route-outline). The worst A_DOUT load is now 11.5 fF of 64.
- SRAM input buffers, kept on all 258 driven inputs. In route-guide, where only nets over 50 um were buffered, the address and enable gates beside the pins drove them at up to 0.577 ns.
- Hold margin, kept at 0.06 ns at global route. Repair closed every endpoint at +0.060 ns on the flow's estimate, and extraction at the fast corner still read down to +0.027 ns, so the gap between the two remains about 0.03 ns.

Decoupling
----------

flow/decap.tcl fills the gaps beside clock drivers (within 20 um), between lane cells and around the SRAMs (within 30 um), and every other gap up to 40 um wide elsewhere, and keeps eight sites free in each gap for an ECO buffer::

  decap cells 13125, 155605 um2, 20.5% of 757621 um2 whitespace in 16710 gaps (4236 used)

They are 11,087 sg13g2_decap_8 and 2,038 sg13g2_decap_4. The kit states no capacitance for them (its Liberty has none and its CDL gives only the transistors), so we simulated each cell with the kit's device models (``make decap-capacitance``): 35.5 fF and 17.9 fF at the typical corner, 33.8 and 17.1 fF at slow, 36.9 and 18.6 fF at fast. The block thus carries about 430 pF of decap at the typical corner (409 pF slow, 447 pF fast), an estimate from our own simulation. DRC stayed at 0 markers and LVS clean, and the fill cells take the remaining whitespace.

Worst paths
-----------

From ``make paths-report`` on this database with sign-off's parasitics. The slacks equal sign-off's.

::

  Worst setup paths (slow, func)
       0.596  core_clk  u_shadow.cfg[82]$_DFF_P_/Q                u_back.u_check.state[0]$_DFFE_PN0P_/D
       0.601  core_clk  u_back.u_check.state[0]$_DFFE_PN0P_/Q     u_back.u_check.early_energy[19]$_DFFE_PN0P_/D
       0.606  core_clk  u_shadow.cfg[82]$_DFF_P_/Q                u_back.u_check.state[1]$_DFFE_PN0P_/D
       0.612  core_clk  u_back.u_check.state[0]$_DFFE_PN0P_/Q     u_back.u_check.early_energy[13]$_DFFE_PN0P_/D
       0.629  core_clk  u_back.u_check.state[0]$_DFFE_PN0P_/Q     u_back.u_check.early_energy[12]$_DFFE_PN0P_/D
       0.630  core_clk  u_back.u_check.state[0]$_DFFE_PN0P_/Q     u_back.u_check.early_energy[16]$_DFFE_PN0P_/D
       0.636  core_clk  u_back.u_fold.first_seg_q$_DFF_PN0_/Q     u_back.u_fold.coh_wdata[0]$_DFF_PN0_/D
       0.640  core_clk  u_back.u_fold.first_seg_q$_DFF_PN0_/Q     u_back.u_fold.coh_wdata[1]$_DFF_PN0_/D
       0.649  core_clk  u_back.u_check.state[0]$_DFFE_PN0P_/Q     u_back.u_check.early_energy[17]$_DFFE_PN0P_/D
       0.649  core_clk  u_shadow.cfg[82]$_DFF_P_/Q                u_back.u_check.state[2]$_DFFE_PN0P_/D

  Worst hold paths (fast; func and shift give the same ten)
       0.027  core_clk  scan_in[0]                                u_back.u_drain.word[5]$_DFF_PN0_/SCD
       0.041  core_clk  smp_data[37]                              u_front.u_input.smp_data_q[37]$_DFF_PN0_/D
       0.050  core_clk  u_back.u_fold.coh_wdata[17]$_DFF_PN0_/Q   u_back.u_check.upper_q[18]$_DFF_PN0_/SCD
       0.051  core_clk  scan_in[2]                                u_front.g_group[4].u_group.g_lane[3].u_lane.acc_q_q[8]$_DFF_PN0_/SCD
       0.051  core_clk  u_back.u_fold.coh_wdata[12]$_DFF_PN0_/Q   u_back.u_fold.u_energy.i_low_square[7]$_DFF_PN0_/SCD
       0.052  core_clk  u_back.u_fold.coh_wdata[16]$_DFF_PN0_/Q   u_back.u_check.upper_q[22]$_DFF_PN0_/SCD
       0.053  core_clk  u_back.u_fold.coh_wdata[10]$_DFF_PN0_/Q   u_back.u_fold.u_energy.q_low_square[8]$_DFF_PN0_/SCD
       0.054  core_clk  u_back.u_fold.coh_wdata[20]$_DFF_PN0_/Q   u_back.u_check.upper_q[15]$_DFF_PN0_/SCD
       0.055  core_clk  u_back.u_check.raw_tag_high[0]$_DFF_PN0_/Q u_back.u_mem_coh.read_q$_DFF_PN0_/SCD
       0.055  core_clk  u_back.u_fold.coh_wdata[8]$_DFF_PN0_/Q    u_back.u_fold.u_energy.q_low_square[12]$_DFF_PN0_/SCD

  Endpoint setup slack, 8474 endpoints, count per 0.1 ns bin (slow, func)
    Slack (ns)  +0.0  +0.1  +0.2  +0.3  +0.4  +0.5  +0.6  +0.7  +0.8  +0.9
       0.0                                       1    26    28    18    23
       1.0        36    22    18    22    29    56   125    70   107    84
       2.0        56   130   124    69   141   126    79   115   100    80
       3.0       119   149    83    67    74    52    51    58    43    42
       4.0        41    48    50    41    26    33    41    28    27    32
       5.0        33    20    31    54    92    97   142   144   209   287
       6.0       373   655  1686  1189   106    10     2     0     0     1
       7.0 and up  553 endpoints (rows left out here, printed in full by make paths-report)
  Setup endpoints with slack below 0.365 ns (5% of the core_clk period): 0

The worst setup path starts at a configuration shadow register, cfg[82], and ends at the check's state register. Of its 6.14 ns from the launching clock pin, 1.84 ns is a chain of six sg13g2_buf_1 stages, each with a fanout of 5 to 8, that repair built to spread cfg[82] over the check, followed by about 20 levels of the check's state decode. The coh_wdata paths that set route-cap's worst slack (+0.489 ns) now sit at +0.636 ns. The next step that would move the worst path is a stronger fanout tree for the configuration bits (larger buffers in place of the buf_1 chain), or a copy of the shadow register near the check. The configuration changes only while the block is idle, but no multicycle path is set on it, because none has a proof or a testbench assertion behind it.

No endpoint lies within 5% of the period, so in the terms of the reference paper on design uncertainty and the frequency gap (section 7, why uncertainty reduces the maximum possible frequency, and section 8, methods for removing paths from the uncertainty window) the worst-slack bucket of width 0.365 ns is empty at sign-off. The nearest 96 endpoints lie between +0.596 and +1.0 ns. The ten worst of them come from three sources: the configuration shadow into the check's state, the check's state into its early-energy registers, and the fold's first-segment select into the COH write data. A change that narrows the remaining uncertainty, such as the 0.03 ns gap between the flow's hold estimate and extraction, gains more than further work on these paths.

Not checked
-----------

The kit's extra DRC rules are left out of the whole run (decks.extra_rules stays false over 10,000 cells, as at a release). A run of their own on this GDS afterwards (a scratch configuration with decks.extra_rules = true, ``--only drc``, 49 min) ran 862 rules and found 0 markers. No density check was run. The decap capacitance is our simulation, not a kit figure. The SRAMs are black boxes to DRC and LVS.
