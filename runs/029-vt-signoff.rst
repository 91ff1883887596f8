Release 1.4's sign-off
======================

``signoff run signoff/herbarium_dqp_1g1_vt.toml -j 6 --record`` judged the
swap of run 028 (``make vt``, commit 7d85819's scripts), started at commit
da0ae55, and gave SIGNOFF PASS in 67 minutes, with 30 checks passed and
antenna, levels, faults and record with nothing to judge (the record check
writes the figures in this run, committed in 9fdaec6). A first attempt to
give ``--record`` and ``--release`` in one run stopped at once (SIGNOFF
ERROR: "CI and releases compare figures with the record; write it in a run
of your own"), so the release bars were applied in a second run beside it,
below.

Frozen table and goals
----------------------

The frozen check started at release 1.3's DEF and found 0 changes in the
ports, pins, pin order, outline, placement, clock tree, logic, and each of
M1 to M9 and V1 to V8. A flop with a new master is not a change of the
clock tree, so no ``except`` is needed. The goals, set from the plan in
record 027:

=====================  ============  ==========
Goal                   Bound         Figure
=====================  ============  ==========
cells_added            at most 0     0
cells_removed          at most 0     0
cells_moved            at most 0     0
nets_rerouted          at most 0     0
cells_resized          at most       20,125
                       27,473
power_mw               at most       125.85
                       126.19
=====================  ============  ==========

Figures
-------

=======================================  ============================  ============================
Figure                                   Release 1.3 (run 025)         Release 1.4
=======================================  ============================  ============================
Setup, SS, all modes                     +23.5 ps, ``axi_wready`` to   +11.0 ps,
                                         ``u_ring_writer.axi_wdata``   ``u_context.g_static[1]``'s
                                                                       macro to
                                                                       ``u_select.a1_seg_count[33]``
Setup, TT and FF                         --                            +126.6 ps and +186.1 ps
Hold, FF (TT, SS), all modes             +15.3 ps                      +16.1 ps (+28.2, +43.2)
Cells added, removed, moved, resized     0, 0, 0, 0                    0, 0, 0, 20,125
Nets routed again                        5                             0
Cell area                                9,749.5 um2                   9,749.5 um2
Wire length                              816,022 um                    816,022 um
IR drop, VDD and VSS (of 0.70 V)         1.11% and 0.78%               1.11% (7.77 mV) and 0.78%
                                                                       (5.47 mV)
Power, sustained workload at 1.1 GHz,    126.2 mW, of it 3.01 mW       125.85 mW, of it 2.89 mW
TT                                       leakage                       leakage
Clock skew, ``clk``                      --                            48.3 ps
DRC on the sampled windows               0                             0
Coverage, lines and branches             99.9% and 98.2%               99.9% and 98.2%
Mutants, all and control                 27 of 30, 20 of 20            27 of 30, 20 of 20
Memory test, first line, line rate       5,136, 7, 599                 5,136, 7, 599
=======================================  ============================  ============================

The IR drop is 1.23% of VDD and 0.87% of VSS as shares of the 0.63 V on
which the specification sets its limit. IR drop and power rest on the
abstract SRAM models and are estimates. The sign-off's power figure is at
TT, where the standard cells' leakage is a small share, so it fell by only
0.34 mW; the figure that this release is judged by is the leakage script's
at SS (record 028): 1,298.8 uW before, 513.0 uW after, 60.5% lower.

The worst setup path is now a read of a static context macro into the
selector. The flow's own timing gives it 20.7 ps, just above its guard,
and the sign-off 11.0 ps: on the macro paths the sign-off's timing reads
about 10 ps less than the flow's, as its extraction and its view of the
macros differ. Release 1.3's worst, the ``axi_wready`` port path, kept its
cells. Setup and hold stay at least 0 in every mode and at every corner,
as the target asks, but the sign-off margin fell from 23.5 ps to 11.0 ps.

The release bars
----------------

``signoff run signoff/herbarium_dqp_1g1_vt.toml -j 6 --release --out
/var/cache/herbarium/so/vt_release`` ran beside the run above, on the same
build, started 19 minutes later at the same commit (commit d78eb5f, two
minutes later, changed only documents and records).
It gave SIGNOFF PASS with the release bars in 69 minutes, 31 checks passed
(the record check now compared the run's figures with those of the run
above, each within its tolerance) and antenna, levels and faults with
nothing to judge::

   SIGNOFF PASS herbarium_dqp_1g1_vt: 31 passed; not applicable: antenna, levels, faults

Its largest resident set, one process, was 12.5 GB. The two runs overlapped
for 48 minutes, and each had one CI run beside it for about 18 minutes, but
never both at once. The machine's used memory read 23 GB the one time it
was read, a minute after the second run started; it was not sampled
otherwise.

Rebuild from a fresh clone
--------------------------

``make`` on a fresh clone of commit b9d0146, in a build folder of its own,
ended with exit status 0 in 46 minutes 30 seconds. All five layouts came
out bit for bit (DEF SHA-256 prefixes 365006676b2bfe36, 6c24263d7cb31f1d,
68bbe21e8e7992f4, 456eaba9c7d222da and, for release 1.4, ee51641496a27d05),
release 1.4's views equal those in ``views/release-1.4``, its picture
equals ``doc/vt_swaps.png``, and no committed file changed. The own checks
and sign-off runs were not repeated on that clone.

Not run
-------

The clean ``make signoff`` of all five levels on one commit (design review
row I3) did not run. From the parts measured here and in run 026 it needs
about 35 minutes for ``make``, about 40 for the own checks of the five
levels side by side, and three rounds of two sign-off runs of 62 to 73
minutes each, so about four and a half hours; that is an estimate, not a
measurement.
