Release 1.5: layout and sign-off
================================

Release 1.5 lays out the repaired source of run 033 once, at the 1.1 GHz
grade's settings (909 ps at SS) with spare cells, in release 1.4's outline,
rows, macros and signal pins. ``flow/release-1.4-frame.def`` holds that
frame, written by ``scripts/def_frame.py`` from release 1.4's routed DEF,
and both the floorplan and the sign-off's frozen table start from it. The
sign-off used the same locked limits as release 1.4, in every mode and at
every corner.

Layouts
-------

Three layouts were made with ``make`` on this machine (15 cores), each in
about 10 minutes to GDS and views. Each routed with no violation and no
GCell edge short of tracks, and met timing in the flow's own report.

=====  ==============================================  ==========  ===============================
Try    Source (commit of its views)                    Flow setup  Outcome
=====  ==============================================  ==========  ===============================
1      56d768e, synchronizer gate of all four          +38.1 ps    sign-off stopped after the
       flip-flops                                                  crossing check failed
2      560d011, gate of three flip-flops               +16.7 ps    SIGNOFF PASS with ``--record``;
                                                                   own timing-model check failed
3      110cd38, no full adder in synthesis             +42.1 ps    the release
=====  ==============================================  ==========  ===============================

Layout 1's sign-off failed the crossing check, since the first flip-flop of
a synchronizer may feed only the second (design review row J7)::

   fail reset/rst_n: rst_n to u_core_reset.async_stages[0]: stage 1 of 2 (u_core_reset.async_stages[0]) must feed one flip-flop of its own clock and nothing else, and feeds axi_awvalid, axi_bready, axi_wvalid and 4 more

Layout 2 gave SIGNOFF PASS (setup +7.0 ps, hold +11.9 ps), but the
project's own timing-model check failed on one port at every corner::

   func SS req_valid:            input  setup 423.70/435.84  hold -220.62/-220.55  MISMATCH: setup differs by +12.14 ps at clock 0 ps, input 0 ps, load 10 fF

The flat worst path from ``req_valid`` runs through a full adder from its
carry output ``CON`` to its sum output ``SN``, an arc between two outputs
of one cell, which the model writer does not follow, so the model's setup
came out 12.1 ps short. Synthesis now leaves ``FAx1`` out; layout 3's
model check gives 0.93 ps at most.

Sign-off of layout 3
--------------------

``signoff run signoff/herbarium_dqp_1g1.toml --record -j 6`` on commit
110cd38 ended SIGNOFF PASS, with 30 checks passed and the locked limits
compared. Its verdict lines, in the order in which they came, in short::

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        63 of 63 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS herbarium_dqp_1g1: 30 passed; not applicable: antenna, levels, faults, record

==========================================  =====================  ===================
Figure                                      Release 1.4 (run 029)  Release 1.5
==========================================  =====================  ===================
Setup slack, all modes and corners          +11.0 ps               +41.8 ps
Hold slack                                  +16.1 ps               +11.1 ps
Power at TT, sustained workload (estimate)  125.85 mW (lighter)    125.01 mW (defined)
Static IR drop, VDD (estimate)              7.77 mV                7.76 mV
Lines a thousand cycles                     228 (run 032)          641
Events a thousand cycles                    794 (run 032)          1,000
Cells after synthesis                       61,429                 61,106
Coverage, lines and branches                not judged             100% and 98.7%
Mutants, all and control                    27 of 30, 20 of 20     26 of 30, 19 of 20
==========================================  =====================  ===================

The figures were written to ``runs/signoff.csv`` with ``--record``. The
release bars (``--release``) were not run on this layout. Beside the
sign-off, ``make grade-checks reset-sync`` and ``make cases`` ended with
exit status 0: every own check passed on the routed netlist (timing model
0.93 ps at most, memory test 5,136 cycles on the netlist) and every bad
input failed as expected. CI (``.ci/run`` with an empty environment) passed
on a clean clone of 110cd38 in 572 s, with the sign-off beside it.

