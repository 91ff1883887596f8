Release run of release 1.2
==========================

Release run
-----------

``signoff run signoff/herbarium_dqp_1g1.toml --release -j 8`` ran in the
working checkout on the build of run 022, with the files of commit e7f0e73,
and took 52 minutes::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS herbarium_dqp_1g1: 31 passed; not applicable: antenna,
   levels, faults

The report marks the run as a release (``"release": true``), with no check
left out and nothing pending. Its figures equal run 022's, which the record
check compared with ``runs/signoff.csv``: setup +22.7 ps, hold +15.3 ps,
cell area 9,749.5 um2 and 126.2 mW (an estimate, since the SRAMs' models
are abstract).

Clean build
-----------

``make`` ran on a fresh clone of commit e7f0e73 with an empty build folder
and an empty HOME, beside the release run, and took 25 minutes. It rebuilt
the three layouts bit for bit, by their DEF SHA-256 prefixes:

==============  ==================  ================
Layout          DEF prefix          Earlier run
==============  ==================  ================
Release 1.0     365006676b2bfe36    014, 018, 019
Release 1.1     6c24263d7cb31f1d    017, 018, 019
Release 1.2     68bbe21e8e7992f4    021, 022
==============  ==================  ================

The LEF and the three Liberty files of each release came out equal, byte
for byte, to those under ``views/release-1.0``, ``views/release-1.1`` and
``views/release-1.2``, and the grade's picture to ``doc/layout_1g1.png``.

``make signoff`` was not run whole from a clean checkout for release 1.2:
with three sign-off runs of about an hour each and the own checks of three
layouts, it takes over four hours. Its parts ran instead: the clean build
above, the grade's sign-off and own checks with their bad inputs (run 022),
this release run, and the continuous integration. Releases 1.0 and 1.1
were not signed off again, because their DEFs and views are unchanged from
runs 018 and 019, which signed them off.

The continuous integration (``.ci/run`` with an empty HOME, on a clone of
commit e7f0e73) passed its 15 steps in 15 minutes 45 seconds, beside the
release run, and on a clone of commit fcd28e5, which adds this record, in
11 minutes on an otherwise idle machine. Commit e7f0e73 carries the annotated tag ``v1.2``; the later
commits of main add only this record and the README's text.
