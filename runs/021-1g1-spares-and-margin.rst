Spare cells and setup margin of the 1.1 GHz grade
=================================================

Three layouts followed the trial of run 020, each to detailed routing in
build folders of their own (``make grade-final GRADE_DIR=build/1g1_aN``).
The third is the grade's layout.

Attempt 1: spare cells
----------------------

``flow/spares.tcl`` runs in the placement stage after timing-driven global
placement. It sizes the groups at 1% of the placed standard cells, spreads
them on a staggered square grid over the rows outside the macros' halos and
the fences, and leaves legalization to the detailed placement that follows.
The first version put 84 groups on a 15.3 um pitch and left two regions of
the floorplan check's 4 x 6 grid without a group, those that hold only the
east half of the crossbar band (check_floorplan: ``region 2,2 of 4 x 6
(83.0, 88.4 um) holds no spare group``). The script now adds a group in the
middle of the longest free row of any region that the grid passed over and
that is at least a quarter free rows, which gave 86 groups, and the check
passed.

The spare cells moved the legalized placement, and the routed design lost
the trial's margin:

=====================  ========  ====================================================================
Group                  Final     Worst path
=====================  ========  ====================================================================
clk                    -4.1 ps   ``u_lite.req_addr[3]`` to ``u_regs.ack_rdata[5]`` (30 levels)
ports                  -4.2 ps   ``u_lite.req_addr[11]`` to ``scan_out[15]``
selector               +6.6 ps   ``u_lite.req_addr[5]`` to ``u_select.cand_row[11]``
bank_to_line           +9.2 ps   bank 0 high ``rd_out[28]`` to ``u_ring_writer.axi_wdata[348]``
=====================  ========  ====================================================================

Hold was +27.0 ps at SS and +10.3 ps at FF. Global routing had shown 0.0
for every group: the repair aimed at zero, and detailed routing took up to
23 ps from the global route's estimate in the trial and in this attempt.

Attempt 2: setup margin in setup repair
---------------------------------------

The grade's settings give ``setup_margin 20``, which the setup repairs
after the tree and at global route take. The clock, selector and bank
groups gained 16 to 39 ps, but a port path was left short::

   -1.2  axi_wready -> u_ring_writer.axi_wdata[302]   (8 levels)

Its arrival carries three hold buffers (100 ps) and an ``HB1xp67`` that
hold repair had sized in for a buffer driving eight loads (135 ps slew).
Hold repair, which runs after setup repair, had spent the setup margin.

Attempt 3: the same margin in hold repair
-----------------------------------------

With ``-setup_margin`` given to hold repair as well, the routed layout
kept margin in every group:

=====================  =========  =========  =========
Group                  Attempt 1  Attempt 2  Attempt 3
=====================  =========  =========  =========
clk                    -4.1 ps    +22.0 ps   +20.0 ps
ports                  -4.2 ps    -1.2 ps    +8.7 ps
selector               +6.6 ps    +43.1 ps   +24.4 ps
bank_to_line           +9.2 ps    +48.4 ps   +43.1 ps
hold at FF             +10.3 ps   +15.2 ps   +13.4 ps
cell area              9,854.0    9,827.1    9,749.5 um2
=====================  =========  =========  =========

Cell area is that of the routed DEF's standard cells without fill, counted
as sign-off counts it. Sign-off's slack and electrical checks on attempt 3
gave setup +22.7 ps (``axi_wready`` to ``u_ring_writer.axi_wdata[259]``)
and hold +15.3 ps, and every slew, capacitance and fanout item passed.
Attempt 3 is the grade's layout: ``make grade`` in ``build/1g1`` gave the
same DEF (SHA-256 prefix 68bbe21e8e7992f4). Releases 1.0 and 1.1 rebuilt
with the shared scripts of each attempt to their DEF prefixes
365006676b2bfe36 and 6c24263d7cb31f1d.
