Release 1.0
===========

A clean clone of commit 548418b with an empty build folder, on 8 threads: ``make signoff`` (49 min), then ``make -j4 handoff HANDOFF_RUN=release-1.0`` (3 min), then ``signoff run signoff/srr_rx.toml -j 8 --release --out build/signoff_release`` on the same database (10 min), then ``.ci/run`` with an empty HOME (8 min). The clone sat beside the project's checkout, so the lock check ran in both sign-off runs.

Sign-off
--------

``make signoff`` built the block from synthesis to GDS, and its sign-off run passed, with the record check equal to the figures that run route-read recorded::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS srr_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of sign-off's report equals route-read's except the RTL simulation time (3.33 s against route-read's 3.21 s). The final netlist is the same file (sha256 64ae4796...). The GDS files have the same size and differ in 816 bytes, which lie in the time stamps of the structure headers as far as we looked. The release bars on the same database::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   19 of 19 items passed, 169 s
  PASS  slack        39 of 39 items passed, 170 s
  PASS  lvs          10 of 10 items passed, 481 s
  PASS  drc          3 of 3 items passed, 650 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS srr_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own scripts in ``make signoff`` passed: floorplan targets, scan shift through all 8 chains (4,007 flops), four-state reset on the RTL and on the final netlist, the gating share on the synthesized and the final netlist (3,906 of 4,007, 97.5%), the enable and broadcast report (below), and the path and SRAM reports, whose figures equal route-read's::

  Group      Endpoints Gate enables Registers Setup slow  Hold slow Setup fast  Hold fast
  enable            98           73        25      2.554      0.473      5.392      0.156
  broadcast         60            0        60      5.404      0.909      6.459      0.281
  lanes           1104           48      1056      2.354      0.712      5.240      0.238

Hand-off views
--------------

``make handoff`` wrote 19 views and their manifest from this database (commit 548418bbebc9, clean tree, run release-1.0), and the three checks of the views passed::

  LEF CHECK PASS: build/handoff/views/srr_rx.lef against build/handoff/views/srr_rx.gds and build/handoff/views/srr_rx.pins
  NETLIST CHECK PASS: build/handoff/views/srr_rx.v
  largest difference 17 ps (func slow_1p08V_125C ring_in)
  LIBERTY CHECK PASS: 39 port groups in 5 views

``make -j4 handoff-bad`` then fed each check its bad input (a view written with the clock driver, a LEF with ks_valid on TopMetal2, a LEF with a gap in its obstructions, a netlist with res_ready turned into an output), and each check failed as it must (1 min)::

  FAIL func slow_1p08V_125C sample setup slack differs by +22 ps
  FAIL TopMetal2: LEF geometry ['ks_valid'], GDS shapes 0; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
  FAIL obstructions: Metal5 uncovered over 19307.33 um2 within (0.00, 0.00) to (1645.92, 1035.72)
  FAIL port res_ready output (RTL input)

The manifest lists the views with their sha256:

================================ ================================================================
View                             sha256
================================ ================================================================
srr_model.py                     50ac804e97dfa73b1549a2b86333bde4d01b82689522c3fe9870efb967d831c7
srr_rx.cdl                       494346526dd6ee556cf786d66d88f0b1f89e3e63b7efb63edad3243c9554f7cd
srr_rx.gds                       ad074a826ac81525f5bd86f1e66239e97d28666bf61bccc68c0172e1af446803
srr_rx.lef                       1627e86429b54f32648bd742530a1a7906bc86ed192327e8c733022873177518
srr_rx.pins                      262f2fb554e66f26458340964057f909c24a94702e9b69ebd52032ae8b4a2f83
srr_rx.power.toml                0a3b4ce203fde25b239a9a103e2fdd0f87360031118f29c2341864db54644f41
srr_rx.v                         64ae4796442dc8da291cbad9d662b12411ee94afdb203afb52c719a8fa2324be
srr_rx_enable_broadcast.rpt      e5643d12205c5472a9eed17902f35d437cd4a1f52d568c3e9cb17c819060cc87
srr_rx_fast_1p32V_m40C.spef      339b5d112c2f5066ad5664d7bd320937fc4da2fa41a8eb16e3a2704967b00c08
srr_rx_func.sdc                  1b56fce15f7ce6e7c0449544b9db05d0fe272c593a476684a11d7331d0d83eb7
srr_rx_func_fast_1p32V_m40C.lib  2a2b8fd394a043d233122db6f7c3ee772621409ef017e733c13e9347f170ac6f
srr_rx_func_slow_1p08V_125C.lib  851cbfe6cabb2eb24969a6155afbd086249ddb04c52ae2e1a265cfb1f05b1a29
srr_rx_func_typ_1p20V_25C.lib    92ddebbae79c2936fadfb4218d45f8fa346540097b255b16cd7154e6877db927
srr_rx_input_transitions.tsv     90e941dd9ecab6da941e878f324031fb94fd5ea8412a6473366f8e9d4f71b422
srr_rx_shift.sdc                 01586ba7ec8905349f19f18669b1f9dfe31629bf996a38a87e27d084476a7612
srr_rx_shift_fast_1p32V_m40C.lib e65fd366f7a2e273d9e98a6e2f56265089c52497219392dead07484f00694727
srr_rx_shift_slow_1p08V_125C.lib 33c5d4781d5c847535329eb4172234d67362e257ba5367c0193f9672faa01490
srr_rx_slow_1p08V_125C.spef      7b126afa91e25752c244fa21c3e895f3330d09f72f46ba514622e6676555db8c
srr_rx_typ_1p20V_25C.spef        2b778b9db95e85fa67102e8b08c2bb5e01bcd55b7de6383592c2ebd5dc353ce8
================================ ================================================================

CI
--

``.ci/run`` ran ``make test`` in the same clone with an empty HOME, and every step passed::

  === model: pass
  === cases: pass
  === function: pass
  === flow: pass
  === xprop: pass
  === gating: pass
  === enable_report: pass
  === decap_capacitance: pass
  === floorplan_bad: pass
  === xprop_bad: pass
  === gating_bad: pass
  === enable_report_bad: pass
  === scan_bad: pass
  === decap_capacitance_bad: pass
  tests: 14 passed, 0 failed

Not checked
-----------

The kit's extra DRC rules are left out of the release bars for a design of over 10,000 cells. A run of their own on route-read's GDS, the same layout, found 0 markers over 862 rules (runs/route_read.rst). No density check was run. The SoC top has not read the views. The SRAMs are black boxes to DRC and LVS.
