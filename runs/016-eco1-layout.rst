ECO 1 on the routed layout of release 1.0
=========================================

ECO 1 (design review row F5) makes the memory test clear every consumer's
tail, credit and lines in flight. The RTL change (``eco/eco1/rtl.patch``)
adds ``bist.en`` to the clear and the clock-gate enables of the working
registers in ``dqp_context``, and holds the write-back marks set while it is
high. ``flow/eco1.tcl`` makes the same change on the routed database of
release 1.0 (DEF SHA-256 prefix 365006676b2bfe36). Three layouts were tried,
each in about 20 seconds, and only the third was kept.

Finding the pins
----------------

The script sets the core reset synchronizer's output to 0 and then to 1
with the test pins held functional, and keeps the nets that follow it both
times: 74 nets, the test multiplexer and the buffer tree behind it. Of the
871 input pins at the tree's edge, 138 on 16 nets reach only working
registers and their clock gates, 733 reach other logic, and none reaches
both (the script stops on such a pin). The test multiplexer lies inside
the tree, and every one of the 138 pins sits behind it.

Three layouts
-------------

The first drove two new nets, the clear and its complement, from one NAND
and one AND gate in the middle of the context unit, each through a tree of
BUFx4 (9 and 8 buffers). The reset reached them late, through its own tree
and then 60 um of new wire, and the NAND's output slew was 205 ps::

   -56.8  u_core_reset.sync_stages[1]$_DFF_P_/QN -> u_context.g_consumer[20].u_gate.u_icg/ENA
   (release 1.0: +135.1 ps at this clock gate)

The second kept each pin on its own reset net's wire and put one AND or OR
gate in front of each net's pins, with the test's enable taken from the
nearest net of the enable's own tree. That tree fans out to all 22 macro
wrappers through slew buffers, and reached the gates at 808 ps::

   -125.8  u_mbist.bist[15]$_DFF_P_/QN -> u_context.g_consumer[20].u_gate.u_icg/ENA

The third, kept, takes the enable from its register's own output through a
new BUFx12f beside the register, which sits at the context unit's corner,
with one INVx6 for the OR gates. Groups of more than twelve pins on one net
are halved, so 23 gates (AND2 and OR2 at x2 or x4) carry the 138 pins::

   group              wns_ps       tns_ps   failing endpoints
   clk                   0.0          0.0         0     18557
   corner       whs_ps       ths_ps   failing
   SS             34.5          0.0         0
   FF             12.3          0.0         0
   eco: routing left 0 violations, 0 wiring faults

The fill cells within 1.5 um of each new cell in its row were taken out (439
of them), the 25 new cells legalized with every other cell locked, the gaps
filled again, and 42 touched nets routed again in 5 iterations, 0
violations. These are the flow's own reports on the extracted wires.

The ECO's netlist is equivalent to the patched RTL (equivalence check, 35
seconds, no hints), and the patched bench's memory-test runs pass on it.
