Sign-off of ECO 1
=================

``signoff run signoff/herbarium_dqp_eco1.toml -j 8 --record`` ran on the
ECO layout of run 016, made by ``make eco`` at commit cdabda8 from the
routed database of release 1.0. It took 36 minutes::

   PASS  frozen       8 of 8 items passed
           note: logic: frozen.except allows 1280 changes
   PASS  goals        10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS herbarium_dqp_eco1: 30 passed; not applicable: antenna,
   levels, faults, record

The record check was not applicable because the configuration had no
figures yet; this run wrote its 19 rows into ``runs/signoff.csv``. The
frozen table held ports, pins, pin order, outline, placement and the clock
trees unchanged against the DEF of release 1.0, and the logic to the 1,280
working registers and write-back marks that its ``except`` names (32
consumers of 16 + 16 + 7 bits, and 32 marks). Equivalence compared the ECO's
routed netlist with a fresh synthesis of the patched RTL, and the rtl check
with the patched RTL itself.

Before and after
----------------

=====================================  ===================  ===================
Figure                                 Release 1.0 (013)    ECO 1 (017)
=====================================  ===================  ===================
Cells added, removed, moved, resized   --                   25, 0, 0, 0
Nets routed again                      --                   47
Setup slack, SS, all modes             +44.7 ps             +43.7 ps
Hold slack, all corners and modes      +15.7 ps             +15.7 ps
Cell area                              9,580.1 um2          9,582.9 um2
Static IR drop VDD, share of 0.63 V    7.10 mV, 1.13%       7.10 mV, 1.13%
Static IR drop VSS, share of 0.63 V    5.00 mV, 0.79%       4.99 mV, 0.79%
Power, sustained workload (estimate)   114.7 mW             114.7 mW
Coverage, lines and branches           99.9%, 98.2%         99.9%, 98.2%
Mutants caught                         27 of 30, 20 of 20   27 of 30, 20 of 20
Timed endpoints                        65,201               63,888
=====================================  ===================  ===================

The sign-off command gives the IR drop as 1.01% and 0.71%, shares of its
0.70 V; the table gives them as shares of the 0.63 V SS supply on which the
specification sets its 3% limit. Power and IR drop rest on the abstract
SRAM models and are estimates. Fewer endpoints are timed because in the
memory-test mode, which holds ``bist.en`` at 1, the working registers now
load a constant.

The mutant survivors at the default draw are 13, 15 and 27, the same
mutants as on the RTL of release 1.0 (see the README).

Own checks
----------

``make eco-checks`` on the ECO's routed netlist, before the sign-off::

   XCHECK PASS: 1140 samples of 13 control outputs known, handshakes low in reset
   SCAN PASS: 16 chains shifted, lengths as reported
   CAPTURE PASS: 22 macros, 204 pins, all observed (stuck-at-0 and stuck-at-1 each, 235 patterns)
   gate-level memory test: 2 runs passed, every memory test within 20000 cycles
   check_clocks: all items passed at 3 corners
   check_vt: ok, SLVT is 5.9% of the logic cells, within 25%
   check_floorplan: all 7 checks passed

The floorplan check first failed on the fences: a routed DEF has hold
buffers beside their loads in other fences, and release 1.0's routed DEF
fails it the same way (13 buffers). The fences are therefore judged on the
placement of release 1.0, which the ECO keeps, and the other seven checks on
the ECO's layout. ``make equivalence-eco`` proved the ECO's netlist equal to
the patched RTL. ``make eco-cases`` fed the shift, capture and memory-test
checks their bad inputs made from the ECO's netlist, and each failed as
expected. The ECO's netlist against the released RTL ended without a proof
(status 2, a run made paired registers differ, no trace at the ports), and
the patched ``bist`` run on the released RTL failed::

   ERROR cycle 9845: line 212 address 555555555080 in no written consumer's ring
   ERROR cycle 9891: right after the memory test: context read of consumer 3 gives tail 3 credit 17, expected tail 0 credit 0
   ERROR cycle 9930: 1 lines issued after the memory test before any context write, the first at 555555555080
   case eco_bench_on_released_rtl: failed as expected (exit status 0, BENCH FAIL: 40 errors in run bist)
