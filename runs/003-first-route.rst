First routed layout
===================

The first layout from RTL to GDS ran the 48-queue RTL through every stage
(``make gds views``, eight threads, 5 minutes 12 seconds from RTL; a second
run gave the same DEF byte for byte). Timing is at SS in the functional
mode with 5% on-chip variation; the final figures are from extracted
parasitics.

Clock tree
----------

The plan hangs each macro's clock pin on the register tree at the depth that
clocks it about 60 ps early. Three ways of doing that were tried on the
first netlist, and none converged: 6 to 15 of the 22 macros stayed more than
10 ps off target, with leads from -12 to +80 ps. The macros now get a tree
of their own from the ``clk`` root, which leads the register tree by a set
70 ps at the slow corner. After routing the lead is 59 to 80 ps at SS, 45 to
61 ps at TT and 37 to 53 ps at FF, inside the 30 to 90 ps that the project's
clock check allows. With a target of 60 ps the fast-corner lead fell to 22
to 39 ps after routing, so the target was raised.

Other changes tried on the clock-tree stage and dropped:

==========================================  ===============================
Change                                      Setup WNS after the tree (ps)
==========================================  ===============================
baseline                                    -99
cloning clock gates                         -170
repair allowed to restructure logic         -152
area-for-speed repair settings              -132
useful skew of 40 ps                        same as baseline
==========================================  ===============================

Results by stage
----------------

===================  ==========  ==========  ==========  ==========
Stage                clk (ps)    ports (ps)  selector    Hold, FF
===================  ==========  ==========  ==========  ==========
placement            -31.7       -20.4       -23.8       --
clock tree           -98.6       -81.0       -103.0      met
global route         -53.9       -74.1       -42.2       met
final, extracted     -33.4       -46.3       -18.1       +11.3
===================  ==========  ==========  ==========  ==========

Global routing left no overflow; 44 gcell edges use part of the 25%
reserve. Detailed routing left no violations. The kit has no antenna rules.
The final netlist has 69,698 logic cells, 18.0% SLVT, of which about 4,900
are hold buffers, at 57.0% utilization after placement.

The sign-off command's timing checks (``--only slack,electrical``) were run
three times on this layout as it developed:

===  ===========================================  ==================  ========
Run  Electrical                                   Setup, SS           Hold
===  ===========================================  ==================  ========
1    fail: 659 slew pins on the scan-enable and   -76.9 ps, 1,051     +4.1 ps
     test-mode trees                              endpoints
2    pass                                         -66.2 ps, 637       +8.6 ps
3    pass, 19 of 19                               -49.2 ps, 547       +13.9 ps
===  ===========================================  ==================  ========

The first failure came from timing repair, which leaves out nets that case
analysis holds constant, so the ``scan_en`` and ``test_mode`` trees were
never repaired for slew. Repair now runs with those two ports released.

Diagnosis
---------

The remaining setup misses at SS:

===================================================  =========  =======
Cause                                                Endpoints  Worst
===================================================  =========  =======
``axi_awready`` into the line-buffer macro pins,     about 150  -50 ps
gather clock-gate enables and slot allocation
``crd_ready`` into the consumers' tail registers     about 400  -32 ps
and the context macro addresses
``u_context.dirty`` into the fourth context macro's  17         -33 ps
write data (30 levels)
queue state and burst engine into the selector       a few      -18 ps
===================================================  =========  =======

Fix that followed: the AW, W and credit outputs get skid buffers, so the
ready inputs reach only a local register enable; the write-back of the
fourth context macro is pipelined; and the burst-to-selector paths are
restructured in the RTL.

Not run on this layout: DRC, LVS, IR drop, power and the sign-off clock
check.
