make signoff from a clean checkout
==================================

``make signoff`` ran on a fresh clone of commit 2aedebc, with ``build/``
linked to an empty folder: synthesis and layout to GDS and views, the
project's own checks on the routed netlist, and the sign-off command at
``-j 8``. It took 50 minutes, 36 of them in the sign-off command. The
verdict::

   SIGNOFF PASS herbarium_dqp: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The rebuilt layout is identical to the one of runs 006 and 008: the DEF,
the routed netlist and the synthesized netlist have the same SHA-256 sums,
so the flow repeats exactly from committed files. The record check compared
the run's 21 figures with ``runs/signoff.csv`` (written by run 008) and
found all within 2%.

The project's own checks
------------------------

All ran on ``build/flow/6_final.v`` or its DEF in the same make run::

   XCHECK PASS: 1140 samples of 13 control outputs known, handshakes low in reset
   SCAN PASS: 16 chains shifted, lengths as reported
   6_final.bist             PASS         1         5136
   6_final.bist_fault       PASS         4         5136
   check_clocks: all items passed at 3 corners
   check_vt: ok, SLVT is 6.5% of the logic cells, within 25%
   check_floorplan: all 8 checks passed
   equivalence: routed netlist equivalent to the RTL (scan_en held at 0)

The four-state check ran on the RTL and on the routed netlist. The scan
capture test of the macro bypass was added after this commit, so it is not
part of this run. It ran separately on the same routed netlist (identical by
its SHA-256 sum), in about 4 minutes::

   CAPTURE PASS: 22 macros, 204 pins, all observed (stuck-at-0 and stuck-at-1 each, 523 patterns)

and its two bad-input cases failed as expected (``make
scan-capture-cases``).

Sign-off figures
----------------

The figures equal those of run 008: setup +23.0 ps at SS, hold +12.0 ps at
FF, IR drop 1.01% (estimate), 0 judged DRC violations on a sample of 92
windows, coverage 99.9% and 98.0%, mutants 27 of 30 and 20 of 20.

DRC samples
-----------

The DRC deck judges 92 of the die's 459 windows a run. Two more draws
(``signoff run ... --only drc --seed 2`` and ``--seed 3``, 22 minutes each)
also passed, with 86,748 and 88,417 markers in the 15 rules that stock
blocks break too. The windows of the three draws may overlap, so the number
of distinct windows checked is not known; the rest of the die has not been
through the deck.
