Whole sign-off of the final closure layout, with the record
===========================================================

The RTL with the context read fix (commit 1be25b7, frozen again there) was
laid out in the frozen outline by ``make all`` (3 minutes to GDS), and the
committed views were renewed from it. The sign-off command then ran on that
build at ``-j 8`` with ``--record``, which rewrote ``runs/signoff.csv``.
It took 39 minutes::

   SIGNOFF PASS herbarium_dqp: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

The layout's DEF has the SHA-256 prefix 365006676b2bfe36. The worst setup
path of the functional mode at SS now runs inside the ring writer
(``u_ring_writer.inject_consumer[2]`` to ``u_ring_writer.crd_data[28]``,
+44.7 ps); in run 011 the flow's worst path was an AXI4-Lite crossing.
Only the worst path of each check is reported, so the crossing's own slack
in this layout is not recorded here.

======================================  ====================  ====================
Figure                                  runs/signoff.csv      This run
                                        before (run 008)
======================================  ====================  ====================
Cells after synthesis                   60,063                60,796
Cell area                               9,532.2 um2           9,580.1 um2
Die area                                43,667.8 um2          43,667.8 um2
Setup, SS                               +23.0 ps              +44.7 ps
Hold, FF                                +12.0 ps              +15.7 ps
Static IR drop, VDD (estimate)          1.01%                 1.01%
Power, workload (estimate)              114.2 mW              114.7 mW
Wire length                             801,303 um            793,696 um
Excepted endpoints                      9,522                 9,084
Mutants, default draw                   27 of 30, 20 of 20    27 of 30, 20 of 20
Coverage, lines and branches            99.9%, 98.0%          99.9%, 98.2%
======================================  ====================  ====================

The surviving mutants of the default draw are 13, 15 and 27, the same
changes as before the fixes. The die-area goal (at most 43,668 um2) and the
rebuilt check of the four committed views passed. DRC ran on a sample of
windows, as in every run; the own checks on the routed netlist are not part
of this run (run 014 runs them from a clean checkout).

A second draw of mutants on the same build (``--only
lock,design,bench,mutants --seed 2``) caught 27 of 30 (3 more proved
equivalent) and 20 of 20 in control logic; its survivors are 5, 11 and 24.
