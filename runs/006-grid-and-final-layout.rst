Power grid rework and the layout of the frozen RTL
==================================================

Run 004 failed static IR drop (VDD 6.19% against 3%, at the context macros
in the south-west corner) and two DRC rules in the grid's via stacks
(M7.W.2, 130 markers; V6.S.1-2-3, 1,485 markers).

Diagnosis
---------

Only 20 of 59 VDD M6 straps (22 of 59 VSS) had a via stack up to M9. The
grid generator drops a stack whose M8 landing would come within the 1 um
wide-metal spacing of an M8 strap, and with 1.6 um M8 straps at a 12 um
pitch over M6 straps at 4.32 um that left gaps of up to 17 um, with no VDD
stack at all below y = 14.46 um. The nearest VDD pin lay east of the context
macros, whose current (3.32 mW each, 2.82 mW of it from their Liberty) ran
along M6 and through one 0.12 um M5 strap. The macro grids' halo of 1.08 um
kept the core straps off the rails beside the macros. The stacks that did
exist drew M7 landings 1.58 um wide (the kit allows 0.64) and V6 cuts 34 nm
apart (45 required). Restoring every stack cured the drop (3.74 mV) but
multiplied the DRC markers, so it was dropped.

Fix
---

M7 straps of 0.544 um run under each M9 strap and join M6 at a cut pitch of
0.078 um and M8 and M9 at 0.114 um; M8 straps are at an 8.64 um pitch; the
M9 VDD and VSS straps come in pairs 3.6 um apart so that both supplies run
over the context macros; the context macros get their own M5 grid at half
the pitch; the macro halo of the grid is 0.27 um.

====================  ======================  ======================
Supply                Run 004                 After
====================  ======================  ======================
VDD                   43.3 mV, 6.19%          7.10 mV, 1.01%
VSS                   8.76 mV, 1.25%          5.01 mV, 0.72%
====================  ======================  ======================

The drops are from the sign-off command's ``ir`` check (``--only
power,ir,grid,macros,routing`` on a copy of the layout), static, with the
M9 pin shapes as ideal supplies; they rest on the abstract SRAM models and
are estimates. A KLayout run of the flow's deck on M4 to M9 found no
M7.W.2, V6.S.1-2-3 or M8 and M9 marker; M1 to M3 were not checked there.
Two rules that stock blocks also break, V6.M7.AUX.2 and V7.M8.AUX.2, now
show at every M6-M7 and M7-M8 via (about 47,000 and 59,000 markers); the
sign-off command does not judge them.

The new grid moved placement enough that repair put a slew buffer on
``test_mode`` into one context wrapper's fence while it drove cells in
another, which the floorplan check caught. New cells that are not named
after a wrapper now leave its group before legalization.

Final layout
------------

``make final gds views final-picture check-clocks check-vt
check-floorplan`` on the RTL of commit 732d8a2, eight threads:

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Setup, SS, extracted (flow)        all groups met; worst +21.1 ps
                                   (axi_wready to axi_wdata), clk +32.6 ps
Hold                               +43.5 ps at SS, +16.0 ps at FF
Cells                              60,085 after synthesis, 64,932 after
                                   placement (6.5% SLVT at the end)
Utilization                        56.01% at the floorplan
Routing                            no overflow, no violations
Clock check                        all items pass at SS, TT and FF
Floorplan check                    all 8 checks pass
Scan shift, routed netlist         16 chains of 588 or 589 cells, pass
=================================  ===========================================
