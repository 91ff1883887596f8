First whole sign-off
====================

The sign-off command ran once in full (``signoff run
signoff/herbarium_dqp.toml -j 4``, 52 minutes) on the first routed layout of
record 003, at ``QUEUES`` = 48. Its verdict was SIGNOFF FAIL, with 21 checks
passed and eight failed::

   SIGNOFF FAIL herbarium_dqp (not signed off): 21 passed; failed: mutants,
   gatesim, structure, crossings, ir, drc, slack, record

Passed: lock, size, design, equiv, lvs, grid, placement, bench, rtl,
power, coverage, electrical, parasitics, corners, macros, routing,
exceptions, constrained, clocks, sdc and goals.

Main figures
------------

=============================  ======================================
Figure                         Value
=============================  ======================================
Die                            164.322 x 260.280 um (42,769.7 um2)
Core                           160.002 x 255.960 um (40,954.1 um2)
Utilization                    58.3% (cells, taps and macros)
Cells                          57,153 logic cells, 69,698 placed
Cell area                      9,041.7 um2
Setup slack, SS, func          -49.2 ps
Setup slack, TT and FF, func   +59.1 ps and +115.2 ps
Hold slack, FF                 +13.9 ps
Clock skew                     34 ps; port-register skew 14 ps
Power, workload                114.2 mW, 102.2 mW of it in the macros
Coverage                       99.8% of lines, 97.8% of branches
Bench figures                  600 lines and 1,000 events a thousand
                               cycles, first line 7, memory test 5,136
=============================  ======================================

The power and IR figures rest on the abstract SRAM models and are
estimates.

Failures and their causes
-------------------------

``slack``::

   fail setup/func/SS: -0.04921 ns (at least 0), axi_awready to
   u_ring_writer.u_buffer_low.u_ram/ce_in; 547 of 19491 endpoints miss
   fail setup/mbist/SS: -0.049006 ns, axi_awready to
   u_gather.g_entry[1].u_gate.u_icg/ENA; 502 of 19462 endpoints miss

The ready inputs reach allocation, the line-buffer macro pins and clock-gate
enables in the same cycle (record 003). The RTL now puts a skid buffer on
the AW, W and credit outputs.

``ir``::

   fail drop/VDD: 6.1873 % (at most 3), 43.3 mV at
   u_context.g_static[0].u_ram.u_ram (5.2, 7.584)

The worst drop is at the context macros in the south-west corner of the
core, fed from the M9 pin shapes alone.

``drc``::

   fail rule/M7.W.2: 130 of 'Max. horizontal width of M7 : 640nm'
   fail rule/V6.S.1-2-3: 1485 of 'Min. spacing between V6 : 45nm'

Both come from the power grid's via stacks between M6 and M8.

``gatesim``: the ``workload`` and ``reset_core`` runs from a second random
start measured a first line of 9 cycles, while enqueues wrote the bank of
the line's head event on consecutive edges, which is contention that the
bound does not cover; the ``backpressure`` run from the second and third
starts found too few lines in flight when it held the credit port. Both are
conditions of the testbench's scenarios, which depend on the seed.

``mutants``: 22 of 30 caught over all modules (at least 26 needed); the
control draw passed with 17 of 20.

``structure`` and ``crossings``: the lockup latch, the ignored AXI4-Lite
strobes and reserved request bits, and the reset crossings had no entries.
The configuration now lists them, each with its reason.

``record``: ``runs/signoff.csv`` did not exist yet.

Not run again after the fixes: the whole sign-off takes about 50 minutes,
and the next one waits for the layout with the registered ready inputs and
the grid fix.
