Release 1.3: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_OPTIONS=--release`` ran on a fresh clone of main,
with its build folder empty, from 22:10 to 01:36 on one machine of 15 cores
and 47 GB: 3 hours 26 minutes (12,334 s) in all, ending with exit status
0. It rebuilt releases 1.0, 1.1 and 1.2 and ECO 2,
ran the project's own checks on the four routed netlists and on their bad
inputs, and ran the sign-off command on the four configurations, each held
to the release bars.

The clone started at commit 21b9ab4 and was brought forward twice while it
ran, each time before any step read the files that changed:

- 8fd1021, 20 minutes in, during the layouts: ECO 2's figures in
  ``runs/signoff.csv``, which only the sign-off runs read, from run 025.
- 7e6f53b, 42 minutes in, during the own checks: the spare check names a
  region that holds no spare group apart from one whose groups are all
  used. CI on 8fd1021 had shown that the grade's case of an emptied region
  no longer matched the check's message. Both spare cases of this run ran
  after the change (22:55 and 22:58).

No file that a layout stage reads changed, and the build made each layout
once.

Phases
------

=====================================================  ==============  ========
Phase                                                  Time            Length
=====================================================  ==============  ========
``make``: four layouts, views, pictures                22:10 to 22:40  30 min
Own checks of the four levels, side by side            22:40 to 23:10  30 min
Sign-off runs, two at a time at 6 threads              23:10 to 01:36  146 min
=====================================================  ==============  ========

Layouts and views
-----------------

The four DEFs came out bit for bit as committed releases have them, and
every committed view and picture byte for byte:

=======  ==========  ====================  ==============================
Release  Level       DEF SHA-256 prefix    Views and pictures
=======  ==========  ====================  ==============================
1.0      base        365006676b2bfe36      LEF, Liberty SS, TT, FF equal
1.1      ECO 1       6c24263d7cb31f1d      LEF, Liberty SS, TT, FF equal
1.2      grade       68bbe21e8e7992f4      LEF, Liberty, ``doc/layout_1g1.png`` equal
1.3      ECO 2       456eaba9c7d222da      LEF, Liberty, ``doc/eco2_edit.png`` equal
=======  ==========  ====================  ==============================

Own checks
----------

Every own check passed on the four routed netlists: the four-state reset
(8 runs, RTL and netlists), shift through all 16 chains (4), bypass capture
(4), the memory test on the netlists, clock arrivals, SLVT shares, the
floorplan checks, equivalence (5 proofs) and the timing models (4), and
ECO 2's masks. All 55 bad inputs failed as expected, none for another
reason.

Sign-off
--------

Each configuration was run with ``--release``. The lock check had nothing
to compare, because the clone has no locked files beside it; it passed on
main in runs 023 and 025 and in CI.

=======================  ==============  ===========  ==========  ==========  ==========
Configuration            Verdict         Checks       Setup       Hold        Run time
=======================  ==============  ===========  ==========  ==========  ==========
release 1.0              SIGNOFF PASS    29 passed    +44.7 ps    +15.7 ps    73 min
ECO 1 (release 1.1)      SIGNOFF PASS    30 passed    +43.7 ps    +15.7 ps    62 min
grade (release 1.2)      SIGNOFF PASS    30 passed    +22.7 ps    +15.3 ps    71 min
ECO 2 (release 1.3)      SIGNOFF PASS    30 passed    +23.5 ps    +15.3 ps    64 min
=======================  ==============  ===========  ==========  ==========  ==========

Every run reported release true with nothing left out; the checks that had
nothing to judge were lock, antenna, levels and faults, and frozen for
release 1.0, which has no start.

ECO 2's figures equal those of run 025 (nets routed again 5, IR drop
1.11% of 0.70 V on VDD, 126.2 mW), and each other configuration's lie
within the record check's 2% of ``runs/signoff.csv``.

The sign-off runs started at 23:10 (release 1.0), 23:18 (ECO 1, 8 minutes
late), 00:20 (the grade, when ECO 1 ended) and 00:31 (ECO 2, 8 minutes
after release 1.0 ended).

Memory
------

The machine's used memory, sampled every 5 seconds through the whole run,
peaked at 40.1 GB of 47 (00:46, with the grade's and ECO 2's runs side by
side), and 36.4 GB in the first pair (23:24).
