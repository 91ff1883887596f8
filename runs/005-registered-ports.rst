Registered ready inputs
=======================

Records 003 and 004 showed the ready inputs of the AXI4 and credit
interfaces reaching slot allocation, the line-buffer macro pins, clock-gate
enables and the consumers' tail registers in the same cycle, and three
internal paths of 30 to 49 levels. The RTL now puts a skid buffer on the AW,
W and credit outputs, chooses the write-back consumer of the fourth context
macro a cycle ahead, registers the credit check, the stage B consumer and
the A2 ranks, and writes the queue table back one-hot.

This run is the landing check on a clean checkout (``.ci/run``, 10
minutes), whose flow reaches detailed placement. Timing is at SS in the
functional mode with 5% on-chip variation and ideal clocks.

==============================  ==================  ==================
Figure                          Before (run 002)    After
==============================  ==================  ==================
Cells after synthesis           62,586 (64 queues)  60,085 (48 queues)
Registers                       9,209               9,429
Cell area with scan flip-flops  8,932.6 um2         8,811.0 um2
Core                            162.108 x 259.470   161.730 x 258.660
Cells after placement           68,115              64,748
SLVT share                      14.2%               8.6%
WNS, all groups                 -16.0 ps            0 (worst +25.9 ps)
Failing endpoints               134                 0
==============================  ==================  ==================

The worst paths after the change::

   +25.9  18 levels  u_select.cand_bank[8] -> g_bank[3].u_bank.ram_addr[6]
   +40.8  19 levels  u_select.cand_bank[2] -> g_bank[3].u_bank.ram_addr[4]
   +51.2  21 levels  u_burst.g_entry[6].consumer_q[0] -> u_context.u_dynamic.u_ram/wd_in[30]

The ready inputs now reach only their own output stages (+88 ps for
``axi_awready``, +159 ps for ``crd_ready`` at placement in the RTL owner's
own run). The bank read path is no longer among the worst.

The same landing check ran the testbench (599 lines and 1,000 events a
thousand cycles, first line 7, memory test 5,136 cycles), coverage (pass),
mutants (25 of 30 caught over all modules, 26 needed; the control draw
passed), equivalence of the placed netlist, the early sign-off in every
mode, the floorplan check and the four-state reset check. All passed but the
mutant bar, which is open in ``signoff/pending``.
