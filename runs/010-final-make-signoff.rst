make signoff with the new tests
===============================

``make signoff`` ran again on a fresh clone, of commit c229dc3, after the
scan capture test, the ``cases`` target and the two new testbench checks
had landed. It took 52 minutes, 36 of them in the sign-off command at
``-j 8``::

   SIGNOFF PASS herbarium_dqp: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The layout is the same as in runs 006, 008 and 009 (the DEF's SHA-256 sum
is unchanged), and the record check found all 21 figures within 2% of
``runs/signoff.csv``.

Own checks and their bad inputs
-------------------------------

On the routed netlist, in the same make run::

   XCHECK PASS: 1140 samples of 13 control outputs known, handshakes low in reset
   SCAN PASS: 16 chains shifted, lengths as reported
   CAPTURE PASS: 22 macros, 204 pins, all observed (stuck-at-0 and stuck-at-1 each, 523 patterns)
   gate-level memory test: 2 runs passed, every memory test within 20000 cycles
   check_clocks: all items passed at 3 corners
   check_vt: ok, SLVT is 6.5% of the logic cells, within 25%
   check_floorplan: all 8 checks passed
   equivalence: routed netlist equivalent to the RTL (scan_en held at 0)

``make cases`` then fed each check its bad inputs, and every one failed as
expected: three four-state patches, three scan-shift cases, two capture
cases, one memory-test case, and the cases of the clock, SLVT and floorplan
checks.

Before and after
----------------

================  ===================  ===================
Figure            Run 008              This run
================  ===================  ===================
Bench simulation  12.8 s               12.7 s
Mutants, default  27 of 30, 20 of 20   27 of 30, 20 of 20
Mutants, seed 2   26 of 30, 19 of 20   27 of 30, 20 of 20
Coverage          99.9% and 98.0%      99.9% and 98.0%
Setup, hold       +23.0 ps, +12.0 ps   +23.0 ps, +12.0 ps
================  ===================  ===================

The seed-2 figures of both columns come from ``--only
lock,design,bench,mutants --seed 2`` runs, not from this make run. The
default draw's survivors are unchanged (13, 15 and 27); the README lists
why each has no test. DRC ran on the default sample of 92 windows only.
