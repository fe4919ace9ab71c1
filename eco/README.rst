ECO 1: saturated energy peak
============================

Release 1.3 accepts a measurement whose energy profile peak has saturated. ENG words saturate at
2^32 - 1, so the peak E_max of such a profile is clipped, and the profile first path's threshold
floor(E_max / 2^fp_shift) lies below the one that the true peak would give. fp_p can then fall on a tap
ahead of the true first path, which shortens the measured distance, the direction an attacker wants. The
ECO rejects such a measurement with a new result code, 0x06 SATURATED, decided when E_max = 2^32 - 1. The
outcome is the first that holds of SAMPLE_LOST, NO_PATH, SATURATED, UNOBSERVABLE, SPREAD, EARLY_ENERGY and
ACCEPT, so SATURATED comes before every condition that uses fp_p. As for every reject, TS is zero,
last_status carries the code and, with readout set, the profile follows. The ports, the ring's fields, the
result's timing and the pin order do not change.

The patch and the ECO's scripts (flow/eco.mk, flow/eco_plan.py, flow/eco.tcl, flow/eco_picture.tcl,
saturated_fix.sv, saturated_fix.json, design.json here and signoff/srr_rx_eco1.toml) run at commit 1882283,
where release 1.3's sources and scripts build its database and make applies the patch to a copy of them.
From release 1.5 on the main sources carry the change, so the patch no longer applies to them, and the
Makefile and CI leave these files out. They stay in the tree as the record of release 1.4.

At commit 1882283 release 1.3's RTL and scripts stay as they are, so that make still rebuilds its database.
The change is the patch saturated.patch, which make applies to a copy of the sources in build/eco1/src
(make eco-copy).

What the patch changes
----------------------

=================== =====================================================================================
File                Change
=================== =====================================================================================
doc/spec.rst        the check's outcome table gains SATURATED, with the reason for its place
doc/interface.rst   the result code table gains 0x06
rtl/srr_pkg.sv      CODE_SATURATED = 8'h06
rtl/srr_check.sv    the decision tests the AND of the peak register's 32 bits after NO_PATH; no register
                    is added, since the peak register holds E_max from the profile reads to the decision
model/srr_model.py  the same rule in the reference model
model/test_model.py the priority against every other code, and E_max at 2^32 - 1 and 2^32 - 2
tests/gen_cases.py  the case saturation now expects SATURATED; new cases saturated, saturated_no_path and
                    saturated_long
tb/srr_rx_tb.sv     +cases=DIR, because the bench runs from the project's root against the copy's cases,
                    and the run test=saturated
=================== =====================================================================================

The bench must change for two reasons. It reads its cases from a fixed folder, and the case folders of
release 1.3 are locked. The new run also needs timing that no case file carries: a lost sample group in a
measurement whose peak has saturated, and a core reset during a saturated measurement's check.

Cases
-----

The patched generator writes every case into the copy, so the case whose expected outcome changes is
rewritten there. Only saturation changes: its peak at tap 16 reaches 2^32 exactly and saturates, so its
result becomes 0x0600000000000000 where release 1.3 accepted it with a timestamp.

============================ =========================================================================
Case, measurement            Outcome
============================ =========================================================================
saturated 0                  E_max = 4294967295 (2^32 - 1) exactly, without clipping: SATURATED
saturated 1                  E_max = 4294967294 (2^32 - 2): ACCEPT, release 1.3's outcome
saturated 2                  saturated peak at tap 5, below early = 8: SATURATED, not UNOBSERVABLE
saturated 3                  saturated, first paths over taps 12 to 18 with spread_max 2: SATURATED,
                             not SPREAD
saturated 4                  E_max = 2147483647 (2^31 - 1) exactly, bit 31 clear: ACCEPT
saturated 5                  saturated, E_early 46,972,052 above ET 15,790,320: SATURATED, not
                             EARLY_ENERGY; read back as last_status 0x06
saturated_no_path            fp_thresh = 2^28 - 1 above every sub-burst's energy and a saturated peak:
                             NO_PATH
saturated_long               N = 256, the peak saturates at sub-burst 152: SATURATED
saturation                   saturated with readout set: SATURATED, and the profile follows
============================ =========================================================================

The run test=saturated also stalls the keystream in measurement 2 of saturated after its peak has
saturated, which must give SAMPLE_LOST, and resets the core during the early-window reads of measurement
0, after which the ring reads last_status 0 and a measurement starts in the first cycle that the block
accepts.

Measurement 4 holds the peak's bit 31 clear and every other bit set: a decision that ignored bit 31 fails
it, and measurement 1 pins bit 0. The other bits are not tested one by one.

Layout
------

The ECO stage (flow/eco.mk, flow/eco_plan.py, flow/eco.tcl) starts from release 1.3's final database.
flow/eco_plan.py compares the frozen and the patched RTL signal by signal, which finds the registers whose
next state changed (code[0] to code[2]). Release 1.3's next-state logic of those registers stays in place,
and the fix module saturated_fix.sv takes its output and the peak register and gives the new next state::

  code_fixed = (&peak & !(code_next == 1 | code_next == 2)) ? 6 : code_next

saturated_fix.json names the start netlist's register and pin behind each of the module's ports. The plan
synthesizes the module alone (17 cells), writes its cells with those pins as leaves, and derives the
targets: 17 cells added, none removed, and 52 nets rerouted (17 new, the 32 peak bits and the 3 bits of the
old next state, which gain loads). sign-off's equivalence and rtl checks compare the ECO's netlist, old
logic and fix together, with the patched RTL's synthesized netlist.

flow/eco.tcl adds the fix's cells by register name, puts the cells on the old next state's way at the code
registers and the rest between them and the peak register, gives a cell a larger size where a placement
estimate finds its net too long for it, and places each in the nearest room that decap and fill give up
where every pin has a via landing free of other nets' wires. It routes the nets whose pins
changed, gives every other net its start wire back, routes again where those wires collide with the new
ones, fills and writes the ECO's database. Its sign-off configuration is signoff/srr_rx_eco1.toml.

The first stage runs copied the patched RTL's whole fan-in cones instead (174 cells, 108 removed, 412 nets),
and the router then moved 41 other nets for them. With the fix, run eco-7 moved none and met every target
(runs/eco_stage.rst).
