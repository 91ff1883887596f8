Layout of the closure fixes in the frozen outline
=================================================

The fixes of closure rows D1 to D6 (commits a74df6a to aa9135d) changed the
AXI4-Lite handshake, the reset gating, the memory-test start and the layout
of the static context word, added 50 ps of pin offset between ``clk`` and
``lite_clk`` to the constraints, and fixed the core at the frozen 161.730 x
258.660 um instead of sizing it from the synthesis. ``make final gds`` took
3 minutes at eight threads; the own checks then ran on the routed netlist,
and the sign-off command timed the layout with ``--only
slack,electrical,crossings,clocks,sdc,constrained,exceptions``::

   PASS  crossings    6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   figures: setup_slack_ns=0.022602 hold_slack_ns=0.013422

The crossing check now passes with the two reset synchronizer entries
alone; the entry of scheme "other" is gone. The worst setup path of the
flow's own report crosses from ``lite_clk`` to ``clk``
(``u_lite.req_addr[4]`` to ``u_regs.ack_rdata[3]``, +11.1 ps with the 80 ps
of setup uncertainty between the clocks), and the worst hold ends at FF are
the ``u_regs.ack_rdata`` to ``u_lite.lite_rdata`` paths, +13.9 ps with 58 ps
of hold uncertainty.

Own checks on the routed netlist::

   XCHECK PASS: 1140 samples of 13 control outputs known, handshakes low in reset
   SCAN PASS: 16 chains shifted, lengths as reported
   FIGURE capture: 204 of 204 pins seen in both polarities by random patterns, 204 by the directed patterns
   CAPTURE PASS: 22 macros, 204 pins, all observed (stuck-at-0 and stuck-at-1 each, 235 patterns)
   gate-level memory test: 2 runs passed, every memory test within 20000 cycles
   check_vt: ok, SLVT is 7.7% of the logic cells, within 25%
   check_floorplan: utilization: ok, 0.5603 of the frozen 161.730 x 258.660 um core (at most 0.565)
   check_floorplan: all 8 checks passed
   Verdict: EQUIVALENT (exit 0)

Random capture patterns now reach the pins of all three static context
macros; in run 010 the third needed directed patterns.

Before and after
----------------

==============================  ===================  ===================
Figure                          Run 008              This run
==============================  ===================  ===================
Cells after synthesis           60,063               60,567
Utilization in the outline      56.01%               56.03%
Setup, SS (sign-off)            +23.0 ps             +22.6 ps
Hold, FF (sign-off)             +12.0 ps             +13.4 ps
Clock skew, clk, SS             36.8 ps              35.3 ps
SLVT share                      6.5%                 7.7%
==============================  ===================  ===================

Not run here: the function, layout, deck and project groups of the sign-off
command, which the whole runs that follow cover.
