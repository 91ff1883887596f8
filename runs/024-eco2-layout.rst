ECO 2 on the routed layout of the 1.1 GHz grade
===============================================

ECO 2 (design review row G1) makes the memory test end on its solid
background, so that every static context is left with an empty queue mask
and a request held through the test issues no line. It is made on the
routed layout of release 1.2 (commit e7f0e73, DEF SHA-256 prefix
68bbe21e8e7992f4) with one of its spare cells, in metal alone. The layout
below was the first and only attempt; its files are those of commit 58f43f6.

Plan
----

The RTL change (``eco/eco2/rtl.patch``) is one line in ``dqp_mbist``: the
broadcast takes ``~checkerboard``, so the checkerboard runs in the first
pass of March C- and the solid background in the second. The pass register
and the end of the test are unchanged. In release 1.2's netlist the
background broadcast register ``u_mbist.bist[2]`` takes
``AND2(_034173_, INV(u_mbist.checkerboard/QN))``, where ``_034173_`` is the
``MARCH`` decode, also the next state of ``u_mbist.bist[14]`` (the chip
enable). Its new next state is ``_034173_ AND checkerboard/QN``, one
``AO22x1`` with its second pair left on the tie cell. The old AND keeps its
other load, the end-of-test decode, so no gate is freed.

Five nets change their pins: ``_034173_`` and ``_009248_`` (the pass
register's ``QN``) gain the spare's inputs, ``eco2_background`` is new,
``_034174_`` loses the register's ``D``, and ``spare_24_low`` loses two
inputs. The goals in ``signoff/herbarium_dqp_1g1_eco2.toml`` were written
from this plan before the layout was run (commit 0bcb888): no cell added,
removed, moved or resized, and at most 8 nets routed again (the five, and 3
for neighbours).

The attempt
-----------

``flow/eco2.tcl`` checked the structure above and took the nearest unused
spare ``AO22x1`` to the four touched cells::

   eco: u_mbist.bist[2]$_DFF_P_ takes AND2x2_ASAP7_75t_R _077480_ of the march decode _034173_ and the inverted pass register
   eco: spare spare_24_ao22x1 at 11.0 um from the edit
   eco: spare spare_19_ao22x1 at 11.7 um from the edit
   eco: 0 gates freed
   eco: 5 nets to route: _009248_, _034173_, _034174_, eco2_background, spare_24_low

The five nets had wires on M1 to M4 only in release 1.2, so they could be
routed again below M5. ``flow/eco2_route.tcl`` read the edited DEF, held the
wiring of the other 76,274 nets as special wiring, and routed the five on
M2 to M4 with pin access on M1: 63 um of wire and 89 vias in about ten
seconds, 0 violations, 0 wiring faults. The whole stage (``make eco2``),
splice, database, extraction and timing included, took under a minute.

================================  ============================================
Spare used                        Place (DEF origin, um)
================================  ============================================
``spare_24_ao22x1`` (AO22x1, R)   123.012, 55.350
================================  ============================================

Freed gates: none. Nets routed again: the five above. The sign-off
command's frozen check counts the same (``cells_added=0 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=5``), with every layer from M5
to M9 and V4 to V8 unchanged. The masks, counted by ``make eco2-masks``
(``scripts/def_masks.py``) from the two DEFs as wiring statements that only
one of them holds::

   layer       start      final  removed    added  nets
   M1         283503     283504       13       14  _009248_ _034173_ _034174_ eco2_background spare_24_low
   V1         280244     280245       13       14  _009248_ _034173_ _034174_ eco2_background spare_24_low
   M2        1015378    1015394       64       80  _009248_ _034173_ _034174_ eco2_background spare_24_low
   V2         379945     379953       23       31  _009248_ _034173_ _034174_ eco2_background spare_24_low
   M3         878295     878306       55       66  _009248_ _034173_ _034174_ eco2_background spare_24_low
   V3         176365     176364       11       10  _034173_ _034174_ eco2_background
   M4         432083     432080       18       15  _034173_ _034174_ eco2_background
   V4 to M9                              0        0
   masks: base layers unchanged: 0 cells added, 0 removed, 0 moved or resized
   masks: 7 layers changed: M1 V1 M2 V2 M3 V3 M4

M1 counts because each via V1 has its M1 enclosure; no M1 wire was drawn.

Timing
------

The flow's own reports on the extracted wires, before and after, for the
path into the background register and for the whole block:

=====================================  ================  ================
Figure                                 Release 1.2       ECO 2
=====================================  ================  ================
``u_mbist.bist[2]/D`` setup, SS        +341.2 ps         +323.3 ps
``u_mbist.bist[2]/D`` hold, SS         +121.2 ps         +124.4 ps
``u_mbist.bist[2]/D`` hold, FF         +53.8 ps          +52.5 ps
Worst setup, ``clk``                   +20.0 ps          +20.0 ps
Worst hold, SS and FF                  +29.2, +13.4 ps   +29.2, +13.4 ps
=====================================  ================  ================

The worst paths are the same paths as in release 1.2, since no other net
changed. Sign-off's timing, IR drop and power are in run 025.

Checks
------

On the ECO's routed netlist (``make eco2-checks``): four-state reset, shift
through all 16 chains, bypass capture, the memory test and the extended
``bist`` run on the ECO's synthesized and routed netlists (``bist`` and
``bist_fault`` pass on both, 5,136 cycles), clock arrivals at three corners,
SLVT 15.1%, the floorplan with the spares (85 groups unused, one in every
open region) and the masks all passed. The ECO's netlist was proved equal
to the patched RTL (``make equivalence-eco2``, no hints), and against
release 1.1's RTL the check ends NOT EQUAL, with a difference in the
macros' test data (``make equivalence-eco2-cases``). The extended ``bist``
run fails on release 1.2's source (``make eco2-test-released``)::

   ERROR cycle 9845: line 212 address 555555555000 in no written consumer's ring
   ERROR cycle 9963: context read of consumer 3: base 555555555000 size 5 mask 000000000000555555555555, expected base 000000000000 size 0 mask 000000000000000000000000

The hand-off views of release 1.3 differ from release 1.2's by rounding
(0.01 ps in a few Liberty entries) and by the order of the supply pins in
the LEF, which the DEF read puts first. The timing models match flat timing
within 0.90 ps at SS, 0.64 ps at TT and 0.58 ps at FF.

Not run here: the whole sign-off (run 025).
