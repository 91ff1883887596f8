ECO 2's sign-off, and the memory of one sign-off run
====================================================

``signoff run signoff/herbarium_dqp_1g1_eco2.toml -j 8 --record`` judged
ECO 2's layout of run 024 (DEF SHA-256 prefix 456eaba9c7d222da), started
at commit 46534ea, and gave SIGNOFF PASS in 51 minutes. The commits made
while it ran changed only the tool notes, a record and the rules of ``make
signoff``, which it does not read. 30 checks passed, and antenna, levels, faults and record had nothing to judge (the
record check writes the figures in this run). Its figures are in
``runs/signoff.csv`` (commit 8fd1021).

A first attempt
---------------

The first whole run read the patched copy's own description, which gives
the base's clock periods, so its testbench and workload ran at 1 ns::

   FAIL  power        3 of 4 items passed, 1837 s
         fail period/clk: the workload test=workload runs clk at 1 ns, and the mode func signs it off at 0.909 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 1837 s

The grade's sign-off reads a description made by ``scripts/grade_design.py``
with the grade's periods, and ECO 2's now does the same (``make
eco2-design``, commit 46534ea). That run was stopped at 40 minutes, and the
run above started afresh.

Figures
-------

=======================================  ============================  ============================
Figure                                   Release 1.2 (run 022)         ECO 2, release 1.3
=======================================  ============================  ============================
Setup, SS, all modes                     +22.7 ps, ``axi_wready`` to   +23.5 ps, the same path
                                         ``u_ring_writer.axi_wdata``
Hold, FF, all modes                      +15.3 ps                      +15.3 ps
Output setup, SS                         +68.2 ps                      +67.4 ps
Cells added, removed, moved, resized     --                            0, 0, 0, 0 (goals 0)
Nets routed again                        --                            5 (goal at most 8)
Layers M5 to M9, V4 to V8                --                            0 changes
Logic cells, routed                      74,880                        74,880
Cells after synthesis                    60,633                        61,429 (the ECO's reference
                                                                       synthesis of its RTL)
Cell area                                9,749.5 um2                   9,749.5 um2
Wire length                              815,997 um                    816,022 um
IR drop, VDD and VSS (of 0.70 V)         1.11% and 0.78%               1.11% (7.77 mV) and 0.78%
                                                                       (5.47 mV)
Power, sustained workload at 1.1 GHz     126.2 mW                      126.2 mW
DRC on the sampled windows               0                             0 (92 of 459 windows)
Coverage, lines and branches             99.9% and 98.2%               99.9% and 98.2%
Mutants, all and control                 27 of 30, 20 of 20            27 of 30, 20 of 20
Memory test, first line, line rate       5,136, 7, 599                 5,136, 7, 599
=======================================  ============================  ============================

The IR drop is 1.23% of VDD and 0.87% of VSS as shares of the 0.63 V on
which the specification sets its limit. IR drop and power rest on the
abstract SRAM models and are estimates. The setup slack of the worst path
rose by 0.8 ps, and the output setup slack fell by 0.8 ps, although no net
on either path changed. That was not explained. The three mutants that
survive (13, 15 and 27) are the base's, each with the reason that the
README gives.

Memory of a sign-off run
------------------------

Before the runs were put side by side in ``make signoff`` (design review
row H1), the memory that a run holds was sampled every 5 seconds as the sum
of the resident sets of its processes, and as the machine's used memory:

===========================================  ========  ================  ==================
Run                                          Threads   Its processes     Machine, used
===========================================  ========  ================  ==================
grade (``herbarium_dqp_1g1``), from 30 min   4         10 to 21.4 GB     --
ECO 2 at 1 ns, first 40 min                  6         5.6 to 23.9 GB    up to 40.1 GB with
                                                                         the grade's run and
                                                                         own checks beside it
ECO 2 (the run above), alone at first        8         up to 27.1 GB,    --
                                                       in its testbench
                                                       builds
===========================================  ========  ================  ==================

The grade's run was stopped after 71 minutes, past its routing and gate
simulation checks, once these figures were in. Its first 30 minutes were
sampled only as the machine's used memory (up to 21.9 GB, with other
jobs). A run's peak comes in its first minutes, when it builds its
testbenches, and scales with its thread count; later it holds 13 to 24 GB.
``make signoff`` therefore runs two sign-off runs at a time at 6 threads,
the second of each pair started 8 minutes after the first, on the
machine's 15 cores and 47 GB.
