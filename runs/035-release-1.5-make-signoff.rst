Release 1.5: make signoff on a clean checkout
=============================================

The requirements define sign-off as one ``make signoff`` run that rebuilds
every level from a clean checkout to GDS, ECOs included, runs the sign-off
command and the project's own scripts, and gives SIGNOFF PASS at every
level with those scripts passing. Run 034 made release 1.5's layout and
signed it off step by step in a working tree; this run made the whole
``make signoff`` from clean checkouts. Release 1.5 has one level, the
1.1 GHz grade (``signoff/herbarium_dqp_1g1.toml``); the layouts of
releases 1.0 to 1.4 build at commit 6f4b350 and are not part of it.

Each attempt cloned main into a new folder directly under the work area,
beside the specification's locked limits, checked out the commit, linked
``build`` to an empty folder under ``/var/cache`` and ran ``make signoff``
with its defaults (``-j 6`` for the sign-off command, no options),
``TMPDIR=/tmp`` and ``QT_QPA_PLATFORM=offscreen``, under ``time -v``. The
machine had 15 cores and 47 GB.

Attempt 1: commit 110cd38, SIGNOFF FAIL on the record
-----------------------------------------------------

Started at 16:28:28 UTC on commit 110cd38, the commit of release 1.5's
views; ended at 17:18:22 (49 min 54 s) with exit status 2.

- ``make`` rebuilt the layout to GDS and views. The routed DEF's SHA-256
  starts ``a4f90c0ef8b21665``.
- ``make grade-checks reset-sync`` and ``make cases`` passed: every own
  check passed on the routed netlist, and every bad input failed as
  expected.
- The sign-off command passed 30 checks and failed one, ``record``::

     FAIL  record       18 of 21 items passed, 0 s
             fail bench_sustained_lines_per_kcycle: 641, recorded as 599 (within 12)
             fail excepted_endpoints: 8714, recorded as 9084 (within 0.02)
             fail setup_slack_ns: 0.041769, recorded as 0.022689 (within 0.0182)
     SIGNOFF FAIL herbarium_dqp_1g1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The cause: ``runs/signoff.csv`` at 110cd38 still held the figures that run
022 recorded for the grade's layout of release 1.2. Run 034 recorded
release 1.5's figures with ``--record`` on 110cd38, and that record was
committed after it, in 6d00389. Every figure of this attempt equals run
034's, so the layout came out as run 034's; only the comparison with the
older record failed. No limit, test or flow was changed after it.

Attempt 2: commit 060fa4e, SIGNOFF PASS, exit status 0
------------------------------------------------------

Started at 17:23:52 UTC on commit 060fa4e, which holds 110cd38's source,
flow, constraints and views, and run 034's record; the commits between
them change only records, documents and the proof harness, which
``make signoff`` does not run. Ended at 18:23:32 (59 min 39 s) with exit
status 0; CI (``.ci/run``) ran beside it for its first 5 minutes.

- ``make`` rebuilt the layout bit for bit with attempt 1: the routed
  DEF's SHA-256 starts ``a4f90c0ef8b21665`` again.
- ``make grade-checks reset-sync`` and ``make cases`` passed as in
  attempt 1.
- The sign-off command gave SIGNOFF PASS, 31 checks passed, with the
  locked limits compared (``lock``: 3 of 3) and the record compared
  (``record``: 21 of 21). Its verdict lines, in the order in which they
  came, in short::

     PASS  lock         3 of 3 items passed, 0 s
     PASS  rebuilt      4 of 4 items passed, 4 s
     PASS  frozen       4 of 4 items passed, 181 s
     PASS  equiv        6 of 6 items passed, 229 s
     PASS  lvs          7 of 7 items passed, 388 s
     PASS  crossings    6 of 6 items passed, 452 s
     PASS  coverage     3 of 3 items passed, 706 s
     PASS  slack        63 of 63 items passed, 963 s
     PASS  corners      14 of 14 items passed, 964 s
     PASS  bench        16 of 16 items passed, 1011 s
     PASS  power        4 of 4 items passed, 1524 s
     PASS  ir           2 of 2 items passed, 1924 s
     PASS  gatesim      24 of 24 items passed, 1988 s
     PASS  drc          3 of 3 items passed, 2136 s
     PASS  mutants      2 of 2 items passed, 2363 s
     PASS  sdc          30 of 30 items passed, 2626 s
     PASS  record       21 of 21 items passed, 0 s
     SIGNOFF PASS herbarium_dqp_1g1: 31 passed; not applicable: antenna, levels, faults

  The figures line gave setup slack 0.041769 ns, hold slack 0.011128 ns,
  125.01 mW, 641 lines and 1,000 events a thousand cycles, first line 7
  cycles, memory test 5,136 cycles and 61,106 cells after synthesis, all
  as in run 034. The power and IR figures rest on the abstract SRAM models
  and are estimates.

Beside the figures, the ``drc`` note differs from run 034's: it counts
88,956 markers in 15 unjudged rules on 92 of the die's 459 windows, in
both attempts, where run 034 counted 88,287 in 14. The cause was not
looked into. The sign-off command took 44 minutes in attempt 2 and 37 in
attempt 1. The release bars (``--release``) were not run.

CI on a clean clone of 060fa4e, with ``env -i``, ``PATH`` alone and an
empty ``HOME``, passed (10 passed, 0 failed) in 325 s.

Outcome
-------

Release 1.5 is signed off by attempt 2, on commit 060fa4e, which the
README's release table now names. At 110cd38 ``make signoff`` fails, as
attempt 1 shows, because the record of the release's figures is not yet
in it.
