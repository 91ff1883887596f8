Make signoff of the release candidate from a clean checkout
===========================================================

``make signoff`` ran on a fresh clone of commit 38f4ead with an empty build
folder. It took 51 minutes, 33 of them in the sign-off command at
``-j 8``::

   PASS  record       21 of 21 items passed
   SIGNOFF PASS herbarium_dqp: 30 passed; not applicable: frozen, antenna,
   levels, faults

The layout is the one of run 013, bit for bit (the DEF's SHA-256 prefix is
365006676b2bfe36), and the four committed views equal the ones built. The
record check found all 21 figures within 2% of the ``runs/signoff.csv`` that
run 013 wrote.

Own checks and their bad inputs
-------------------------------

On the routed netlist, in the same make run::

   XCHECK PASS: 1140 samples of 13 control outputs known, handshakes low in reset
   SCAN PASS: 16 chains shifted, lengths as reported
   FIGURE capture: 204 of 204 pins seen in both polarities by random patterns, 204 by the directed patterns
   CAPTURE PASS: 22 macros, 204 pins, all observed (stuck-at-0 and stuck-at-1 each, 235 patterns)
   gate-level memory test: 2 runs passed, every memory test within 20000 cycles
   check_clocks: all items passed at 3 corners
   check_vt: ok, SLVT is 5.9% of the logic cells, within 25%
   check_floorplan: utilization: ok, 0.5606 of the frozen 161.730 x 258.660 um core (at most 0.565)
   check_floorplan: all 8 checks passed
   Verdict: EQUIVALENT (exit 0)
   corner SS: 1025 ports, 1010 timed, 0 mismatched, 0 with a missing port or arc, largest difference 0.97 ps
   timing model: PASS (3 corners)

``make cases`` then fed each check its bad inputs, and every one failed as
expected: three four-state patches, three scan-shift cases, two capture
cases, one memory-test case, four timing-model cases, three cases of the
table script, and the cases of the clock, SLVT and floorplan checks (the
floorplan check now also on a moved outline).

The property proofs (``make proof proof-cases``) are outside ``make
signoff``; they were run on the same commit in the working checkout's
build folder, not in the clean checkout, and passed in 8 minutes, each
failing on its bad input. The same commit passed CI
(``.ci/run`` on a clean clone with an empty ``HOME``): 7 steps, 9 minutes.
