Make signoff of release 1.1 from a clean checkout
=================================================

``make signoff`` ran on a fresh clone of commit 1803e9b with an empty build
folder. It rebuilt release 1.0, checked and signed it off, then made ECO 1
on it and checked and signed that off with its own configuration. It took
112 minutes, of which the two sign-off runs at ``-j 8`` took 40 and 29
minutes::

   SIGNOFF PASS herbarium_dqp: 30 passed; not applicable: frozen, antenna,
   levels, faults
   PASS  frozen       8 of 8 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS herbarium_dqp_eco1: 31 passed; not applicable: antenna,
   levels, faults

Both layouts came out bit for bit as in the working checkout: release 1.0's
DEF has the SHA-256 prefix 365006676b2bfe36 (as in run 014), and the ECO's
6c24263d7cb31f1d (as in run 017). Every committed view of both releases
equals the one built, and the record check found all figures of both
configurations within 2% of ``runs/signoff.csv``.

Own checks and their bad inputs
-------------------------------

On the routed netlist of release 1.0, and then on the ECO's, the same lines::

   XCHECK PASS: 1140 samples of 13 control outputs known, handshakes low in reset
   SCAN PASS: 16 chains shifted, lengths as reported
   CAPTURE PASS: 22 macros, 204 pins, all observed (stuck-at-0 and stuck-at-1 each, 235 patterns)
   gate-level memory test: 2 runs passed, every memory test within 20000 cycles
   check_clocks: all items passed at 3 corners
   check_vt: ok, SLVT is 5.9% of the logic cells, within 25%
   check_floorplan: utilization: ok, 0.5606 of the frozen 161.730 x 258.660 um core (at most 0.565)
   equivalence: PROVED
   timing model: PASS (2 modes, 3 corners, 9 points)

The floorplan check passed all 8 items on release 1.0 and the 7 that read
the ECO's layout (the fences are judged on release 1.0's placement; see run
017). The ECO's netlist was proved equal to the patched RTL, and release
1.0's to its own. The largest difference of the timing models from flat
timing was 0.98 ps for release 1.0 and 0.99 ps for release 1.1, both at SS.

``make cases`` and ``make eco-cases`` then fed each check its bad inputs,
and every one failed as expected: three four-state patches, three
scan-shift and two capture cases and one memory-test case on each release's
netlist, seven timing-model cases (among them the model without the derate
in its output arcs, 36.6 ps off), three cases of the table script, the
cases of the clock, SLVT and floorplan checks, the ECO's netlist against the
released RTL (no proof, status 2) and the patched ``bist`` run on the
released RTL::

   case timing_model_output_underated: failed as expected (exit status 1, timing model: FAIL (func SS 759 mismatched, 0 missing, mbist SS 759 mismatched, 0 missing) ...)
   case eco_netlist_against_released_rtl: failed as expected (exit status 2, equivalence: NOT PROVED, no answer)
   case eco_bench_on_released_rtl: failed as expected (exit status 0, BENCH FAIL: 40 errors in run bist)

Not run by ``make signoff``: the property proofs (``make proof``), the
ordering models (``make model``) and the mutants at ``--seed 2``, which ran
on the working checkout's build for the ECO configuration and left the
same survivors as release 1.0 (5, 11 and 24).
