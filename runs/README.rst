Runs
====

One line per run that decided something. Slack is the slow corner in func mode; before the clock tree it is timed with ideal clocks, so it is not a sign-off figure. Cells are placed instances without fill, and area is the standard-cell area.

============== ========= ======= ============= ========= ========= ======== ========= ====== ========== ========== ==============================
Run            Commit    LANES   Stage         WNS (ns)  TNS (ns)  Hold     Overflow  DRC    Cell area  Cells      Record
============== ========= ======= ============= ========= ========= ======== ========= ====== ========== ========== ==============================
trial-32       dbe9464   32      placement     +0.406    0.000     not run  not run   not run 56.8% util 35,565     trial_lanes32.rst
place-24       5ae61c5   24      placement     +0.298    0.000     not run  0 (trial) not run 52.1% util 30,938     place_lanes24.rst
============== ========= ======= ============= ========= ========= ======== ========= ====== ========== ========== ==============================

Sizing
------

LANES was planned at 32 and may be set from 24 to 32 after the first synthesis, to come nearest 31,000 placed cells. The trial at 32 lanes placed 35,565 cells before the clock tree, repair and hold buffers (trial_lanes32.rst). A lane with its share of its group's broadcast and drain registers costs about 450 placed cells, so the final count at 32 lanes would have been near 38,000, at 28 near 36,000 and at 24 near 34,000 after the tree and hold repair. We set LANES to 24, the setting nearest the plan, and the placed count at 24 lanes is 30,938 before the tree (place_lanes24.rst). The overrun against the plan's size table comes from input conditioning (about 4,750 cells against 3,000, mostly the 16 products), the check (about 3,800 against 2,500) and the synthesis script, which maps for speed.

Signoff history
---------------

signoff.csv is written by ``signoff run --record`` once a whole run has been made.
