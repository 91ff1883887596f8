Sign-off of the 1.1 GHz grade
=============================

The layout of run 021's third attempt (``build/1g1``, DEF SHA-256 prefix
68bbe21e8e7992f4) was signed off whole with ``signoff run
signoff/herbarium_dqp_1g1.toml --record -j 8``, in 60 minutes, in the
working checkout, whose configuration, constraints, views and layout
scripts were those of commit 2d9679b. The run wrote the grade's 19 figures
into ``runs/signoff.csv``::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      0 of 76357 signal nets open, 0 violations, 0 shorts
   PASS  drc          3 of 3 items passed
   PASS  ir           VDD 1.1099 % (at most 3), VSS 0.78157 %
   PASS  mutants      27 of 30 caught; 20 of 20 in control logic
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS herbarium_dqp_1g1: 30 passed; not applicable: antenna,
   levels, faults, record

``frozen`` found no change of the ports, pins, pin order and outline
against release 1.1's DEF. Not applicable, with the command's reasons:
``antenna`` (the kit has no antenna rules), ``levels`` (no hardened
block), ``faults`` (no project fault is listed) and ``record`` (the run
wrote the figures rather than compare them).

Figures
-------

==============================  =============  =============
Figure                          Grade          Release 1.1
==============================  =============  =============
Period, ``clk``                 909 ps         1,000 ps
Setup slack, SS                 +22.7 ps       +43.7 ps
Hold slack, FF                  +15.3 ps       +15.7 ps
Cells after synthesis           60,633         59,397
Logic cells, routed             74,880         71,034
Spare cells (in the above)      774            --
Cell area                       9,749.5 um2    9,582.9 um2
SLVT share                      15.1%          5.9%
Wire length                     816,000 um     794,300 um
IR drop, VDD, of 0.63 V         1.23% (7.77)   1.13% (7.10)
IR drop, VSS, of 0.63 V         0.87% (5.47)   0.79% (4.99)
Power, sustained workload, TT   126.2 mW       114.7 mW
==============================  =============  =============

The worst setup end is ``axi_wready`` to ``u_ring_writer.axi_wdata[259]``
(+22.7 ps), the input through the enable tree of the 512 write-data
registers. Power and IR drop rest on the abstract SRAM models, with each
macro's stated power raised by 10% for the clock, and are estimates
(112.1 mW of the power is in the macros). The cells after synthesis are the
sign-off command's count, the routed logic cells those of ``make
check-vt``, without macros, taps and fill.

Own checks
----------

``make grade-checks`` and ``make grade-cases`` ran on the same build beside
the sign-off run::

   XCHECK PASS: 1140 samples of 13 control outputs known, handshakes low in reset
   SCAN PASS: 16 chains shifted, lengths as reported
   CAPTURE PASS: 22 macros, 204 pins, all observed (stuck-at-0 and stuck-at-1 each, 252 patterns)
   gate-level memory test: 2 runs passed, every memory test within 20000 cycles
   check_clocks: all items passed at 3 corners
   check_vt: ok, SLVT is 15.1% of the logic cells, within 25%
   check_floorplan: spares: ok, 86 spare groups ... in all 20 regions of 4 x 6 with free rows
   check_floorplan: all 9 checks passed
   equivalence: PROVED   (placed netlist, then routed netlist)
   timing model: PASS (2 modes, 3 corners, 9 points, 26 s)

The clock check gave a mean arrival at SS of 323.4 ps for ``clk`` and 335.8
ps for ``lite_clk``, and the macros' tree 67 to 74 ps ahead of the
registers that drive them. The timing models of release 1.2 differ from
flat timing by at most 0.90 ps. Every bad input failed as expected: three
scan-shift, two capture and one memory-test case made from the grade's
netlist, the three spare cases made from its placement, the seven
timing-model cases made from its models, the fixed cases of the clock and
threshold checks, and the netlist whose tied write enable stops the
memory-test constraints. The four-state check's bad inputs are patches of
the released RTL and ran with release 1.0 only.
