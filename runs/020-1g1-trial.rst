Trial of the 1.1 GHz grade
==========================

The grade lays out release 1.1's source (the released RTL with
``eco/eco1/rtl.patch``) at a core clock of 909 ps and an AXI4-Lite clock of
1818 ps, in release 1.0's floorplan: the same die, macros, fences and
blockages, and the pins copied from release 1.1's layout. It ran as ``make
grade-final`` with the grade's constraints (``constraints/1g1``) and the
base's settings otherwise, without spare cells and without a setup margin.

Synthesis
---------

Synthesis reached the period: it reports ``at the period found 909.0001``,
60,655 cells (9,429 registers) and 22,373.9 um2 of area in its own units,
and a worst slack of -50.2 ps by its wire-load estimate, which the layout
repairs. A first attempt had read no clocks at all: the synthesis tool lets
an SDC file read only below its own folder, so the grade's constraints
could not source the base's ``constraints/environment.sdc``. The grade now
has its own copy, and the synthesis log shows no SDC warning.

Worst paths by group
--------------------

The flow's own timing, at SS in the functional mode:

=========  =========  =========  ===========  ================
Stage      Setup WNS  TNS        Failing      Hold (SS / FF)
=========  =========  =========  ===========  ================
placement  -2.2 ps    -2.2 ps    1            --
tree       -58.6 ps   -502.2 ps  18           +29.6 / +20.0 ps
global     0.0 ps     0.0 ps     0            +39.0 / +19.7 ps
final      +19.3 ps   0          0            +34.2 / +13.6 ps
=========  =========  =========  ===========  ================

Sign-off's timing group (``--only timing``) passed on the routed trial:
setup +30.8 ps and hold +15.3 ps, with the SDC, clocks, constrained and
exceptions checks passing on the grade's constraints. Its worst setup end
in each family of paths, at SS in the functional mode:

=====================================  ==========  ==================================================================
Paths                                  Slack (ps)  Worst
=====================================  ==========  ==================================================================
ring writer to gather                  +30.8       ``u_ring_writer.retire_slot[1]`` to ``u_gather.entry_data[7]``
selector                               +33.0       ``u_select.a1_seg_count[145]`` to ``u_select.a2_rank[175]``
AXI4-Lite crossing                     +33.9       ``u_lite.req_addr[8]`` to ``u_regs.ack_rdata[4]``
ring writer, AXI4 write data           +43.1       ``axi_wready`` to ``u_ring_writer.axi_wdata[72]``
credit message                         +45.8       ``u_ring_writer.inject_consumer[3]`` to ``u_ring_writer.crd_data[31]``
context                                +49.2       ``u_burst.g_entry[3].consumer_q[2]`` to ``u_context.margin_q[2]``
port inputs                            +66.1       ``enq_valid`` to ``u_enqueue.ready_q``
bank to line register (crossbar)       +69.6       bank 0 low ``rd_out[12]`` to ``u_ring_writer.axi_wdata[396]``
memory-test compare                    +154.8      context macro 1 ``rd_out[6]`` to its ``bist_fail``
=====================================  ==========  ==================================================================

What limits each family is logic depth, not wire. The ring writer's retire
pointer reaches the gather entries through 33 levels, the selector's rank
compare through 24, and the AXI4-Lite request through the register file's
read multiplexer through 30. The bank reads cross the crossbar in 16 to 18
levels and keep 70 ps. The flow's worst port path is the end of scan chain
15, whose last flop (``u_lite.req_addr[11]``) is clocked by lite_clk, so its
``scan_out`` budget in the functional mode carries the 80 ps of the
lite_clk to clk offset and uncertainty, and hold repair put three delay
buffers on it (+25.7 ps).

Congestion
----------

Global routing ended with 209 tracks over the adjusted capacity on 198 gcell
edges, all with free tracks (release 1.0: 38 on 38). The worst edges lie at
the west face of the west bank column, where banks are stacked (x 21.7 to
22.8 um, at y 74 to 78, 185 and 227 um), and the tightest area, at (14.8,
77.5) um, was at 104% of what detailed routing can fill. Detailed routing
ended with 0 violations in 25 seconds, so the trial needed no change for
congestion.

What followed
-------------

The trial met the period with no change of the floorplan, so the macros
and fences stay as in release 1.0 and the specification's floorplan needs
no new review. The grade still lacks its spare cells. Run 021 adds them
and the margin that they then called for.
