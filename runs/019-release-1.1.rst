Release run of release 1.1
==========================

Make signoff on a new machine
-----------------------------

``make signoff`` ran on a fresh clone of commit 3ed793c with an empty build
folder, on a machine with 15 cores that had not built the project before.
It took 203 minutes, of which the two sign-off runs at ``-j 8`` took 68 and
66 minutes (the continuous integration ran beside the second for 22
minutes)::

   SIGNOFF PASS herbarium_dqp: 30 passed; not applicable: frozen, antenna,
   levels, faults
   PASS  frozen       8 of 8 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS herbarium_dqp_eco1: 31 passed; not applicable: antenna,
   levels, faults

Both layouts came out bit for bit as in runs 014, 017 and 018: release
1.0's DEF has the SHA-256 prefix 365006676b2bfe36, the ECO's
6c24263d7cb31f1d. Release 1.0's sign-off gave setup +44.7 ps and hold
+15.7 ps as in run 014; the record check found every figure of both
configurations within 2% of ``runs/signoff.csv``.

The own checks printed the same lines as in run 018, on release 1.0's
routed netlist and then on the ECO's::

   XCHECK PASS: 1140 samples of 13 control outputs known, handshakes low in reset
   SCAN PASS: 16 chains shifted, lengths as reported
   CAPTURE PASS: 22 macros, 204 pins, all observed (stuck-at-0 and stuck-at-1 each, 235 patterns)
   gate-level memory test: 2 runs passed, every memory test within 20000 cycles
   check_clocks: all items passed at 3 corners
   check_vt: ok, SLVT is 5.9% of the logic cells, within 25%
   check_floorplan: utilization: ok, 0.5606 of the frozen 161.730 x 258.660 um core (at most 0.565)
   equivalence: PROVED
   timing model: PASS (2 modes, 3 corners, 9 points)

Every bad input failed as expected: on release 1.0, the three four-state
patches of the RTL, three scan-shift, two capture and one memory-test case
on its netlist, the seven timing-model cases and the cases of the clock,
SLVT, floorplan and table checks; on the ECO's netlist, three scan-shift,
two capture and one memory-test case, the ECO's netlist against the
released RTL (no proof) and the patched ``bist`` run on the released RTL.

Release run
-----------

``signoff run signoff/herbarium_dqp_eco1.toml --release -j 8`` then ran in
the same clone, on the build that ``make signoff`` had made. It took 66
minutes::

   PASS  frozen       8 of 8 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS herbarium_dqp_eco1: 31 passed; not applicable: antenna,
   levels, faults

The report marks the run as a release (``"release": true``), with no check
left out and nothing pending. Its figures equal run 017's: setup +43.7 ps,
hold +15.7 ps, cell area 9,582.9 um2, IR drop 7.10 mV on VDD, power 114.7
mW (an estimate, since the SRAMs' models are abstract). Not applicable,
with the sign-off command's reasons: ``antenna`` (the kit has no antenna
rules), ``levels`` (no macro is a hardened block with a GDS and no netlist)
and ``faults`` (no project fault is listed).

Commit 3ed793c carries the annotated tag ``v1.1``; the later commits of
main add only this record and the README's release table.

The continuous integration (``.ci/run`` with an empty HOME, on a clone of
commit 3ed793c) passed its 9 steps in 22 minutes, and on a clone of
commit 2e0e806, which adds this record, in 18 minutes.
