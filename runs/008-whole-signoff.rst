Whole sign-off of the frozen layout
===================================

The sign-off command ran in full on the layout of run 006 (``signoff run
signoff/herbarium_dqp.toml -j 8 --record``, 36 minutes), with an empty
pending list. Its verdict::

   SIGNOFF PASS herbarium_dqp: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The record option wrote the run's figures to ``runs/signoff.csv``, which
later runs compare against. Not applicable: ``frozen`` and ``rebuilt``
(no ECO), ``antenna`` (the kit has no antenna rules), ``levels`` (a flat
block), ``faults`` (none listed) and ``record`` (written, not compared).

Main figures
------------

=============================  ======================================
Figure                         Value
=============================  ======================================
Die                            166.050 x 262.980 um (43,667.8 um2)
Core                           161.730 x 258.660 um (41,833.1 um2)
Utilization                    58.3% (cells, taps and macros)
Cells                          60,063 after synthesis, 71,564 placed
                               with taps, fill and tie cells
Cell area                      9,532.2 um2
Setup slack, SS                +23.0 ps in func and mbist
Hold slack                     +42.3 ps SS, +22.9 ps TT, +12.0 ps FF
Clock skew                     36.8 ps; port-register skew 17.9 ps
Clock latency, SS              325 ps (clk), 321 ps (lite_clk)
Wire length                    801,303 um on M2 to M7, 0 on M1, M8, M9
Router violations              0
DRC                            0 judged; 89,460 markers in 15 rules
                               that stock blocks also break
Power, workload (estimate)     114.2 mW, 102.2 mW of it in the macros
Static IR drop (estimate)      1.01% (7.1 mV)
Coverage                       99.9% of lines, 98.0% of branches
Mutants                        27 of 30 (90%), control 20 of 20
Bench figures                  599 lines and 1,000 events a thousand
                               cycles, first line 7, memory test 5,136
=============================  ======================================

The power and IR figures rest on the abstract SRAM models and are
estimates, as are the paths that touch the macros, whose timing views are
typical only.

Excerpt of the report
---------------------

::

   PASS  crossings    7 of 7 items passed, 175 s
           note: listed with a reason, and not verified: other/rst_n
   PASS  lvs          7 of 7 items passed, 477 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced
           to the cells' pins, and no device was extracted
   PASS  slack        63 of 63 items passed, 827 s
   PASS  gatesim      22 of 22 items passed, 1424 s
   PASS  ir           2 of 2 items passed, 1590 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on
           M9; VSS over its 14 pin shapes on M9
   PASS  drc          3 of 3 items passed, 1890 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws
           others
   PASS  mutants      2 of 2 items passed, 2076 s
           note: survivor 13 (all): rtl/dqp_clock_gate.sv:10: ... clk
           inverted at pin CLK of u_queue_state.g_level_word[5].u_gate.u_icg
           note: survivor 15 (all): rtl/dqp_bank.sv:53:
           g_bank[4].u_bank.ram_addr[4] inverted
           note: survivor 27 (all): rtl/dqp_select.sv:74: 'a[0] | b[0]' stuck
           at 1 in 'a[0] & b[0]', in the logic of u_select.group_offset

Before and after
----------------

=============  ==================  ===================
Check          Run 004             This run
=============  ==================  ===================
slack          -49.2 ps setup, SS  +23.0 ps
ir             6.19%               1.01%
drc            1,615 judged        0 judged
gatesim        fail (seed cases)   22 of 22
mutants        22 of 30            27 of 30
structure      latch, inputs       pass
crossings      reset unlisted      pass
record         not written         written
=============  ==================  ===================

What was left out
-----------------

The DRC deck ran on a sample of 92 windows out of 459. The crossing check
takes the handshake gates' reset assertion on the written reason and does
not verify it. The three surviving mutants had no better test when this
run was made. Mutant 15 permutes a bank's rows for reads and writes alike,
so only a scan capture through the macro bypass can see it, and the
testbench runs no scan. The project's own checks (scan shift, gate
memory test, four-state reset, clocks, SLVT, floorplan) ran on the same
routed netlist in run 006, and not as part of this command.
