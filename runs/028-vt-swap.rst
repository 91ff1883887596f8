Leakage recovery on release 1.3: the swap
==========================================

``flow/vt_recovery.tcl`` (``make vt``) swaps cells by slack on release
1.3's routed database (``build/eco2/6_final.odb`` with its extraction),
writes the database, DEF, netlist and extraction, and ``make vt-gds``
streams the new GDS from the DEF. No placement or routing step runs. Before
any swap, ``scripts/vt_footprint.py`` compares the LEF of every master of
release 1.3's layout with its twins in the other two flavours (130 cell
names, 390 pairs): size, site, symmetry, every pin shape and every
obstruction agree, and only the threshold implant layers differ. The
plan and its starting figures are in the previous record. The stage takes
about 15 minutes at 8 threads and repeats bit for bit: ``make vt`` gave
the same DEF and swap list as the trial a4 that it followed.

Attempts
--------

a1
   Functional mode only; every swap of a round on a breaking path was taken
   back at once. Two faults of the guard showed. A breach whose worst path
   held no swap came from the flops on the leaf of the port budgets'
   reference register, whose smaller clock pins move every port budget, so
   those 60 cells are kept. Another came from the slew of a side input, so
   a breach that nothing near its path explains now takes back the swaps
   in its whole fan-in. The frozen check, run alone on this layout, passed
   with its flops swapped (24 of 24 items), so flops stay in the swap. The
   coarse take-back left 45.2% at SS, under the target.
a2
   Swaps taken back one at a time, slowest arc first, until the end holds:
   20,252 swaps and 61.4% at SS. The per-mode check, each mode in a session
   of its own, then found 8 functional ends under the guard: read again on
   the swapped layout, the constraints pick another reference register,
   0.51 ps from the old. The stage now reads the constraints again after
   the swap and takes back what breaks there, keeps every cell near the 4
   ends that were under the guard before, and lets those ends move only by
   the reference's move. The same check found the memory-test mode at
   -42.6 ps (``u_regs.bist_start``, 9.75 ps before), because only the
   functional mode had been guarded.
a3
   Both modes timed together in one session (the memory-test mode as two
   scenes of its own). The per-mode check passed, with one end at 19.997
   ps, which a tolerance of 0.005 ps had let through.
a4
   No tolerance at the guard: 20,259 swaps, 61.4% at SS, and the guard
   held in all three modes. The hand-off views then failed the timing-model
   check at one point: ``axi_wready``'s hold at SS was 3.08 ps off flat
   timing (at no clock slew, 30 ps input slew and 2 fF), against 0.90 ps
   or less in release 1.3. Flat timing of the port's early paths showed
   why: the port's worst hold path moved from ``axi_wdata[135]`` to
   ``axi_wdata[156]``, 3.15 ps apart, after swaps on the first, and the
   model kept the old figure. The swaps reordered near-equal parallel
   paths.
a5 (``make vt``)
   Cells on each input's early paths within 10 ps of its worst hold path
   are kept (1,357 cells): 20,125 swaps, 60.5% at SS. The views pass the
   timing-model check, every port within 0.90 ps of flat timing at SS
   (``lite_arready``), 0.89 ps at TT and 0.58 ps at FF, as release 1.3's.
   The abstract equals release 1.3's. The netlist was proved equal to
   release 1.3's patched RTL, and the check ends NOT EQUAL against release
   1.1's RTL, as ECO 2's does.

=============================================  ==========  ==========  ==========
Attempt                                        Swaps       SS (uW)     Reduction
=============================================  ==========  ==========  ==========
release 1.3                                    --          1,298.8     --
a1, functional mode, coarse take-back          12,137      712.0       45.2%
a2, one at a time                              20,252      501.7       61.4%
a4, both modes, reference read again           20,259      501.7       61.4%
a5, inputs' early paths kept                   20,125      513.0       60.5%
=============================================  ==========  ==========  ==========

The swap
--------

=========================  =========  =========  =========
Swaps                      Flops      Logic      All
=========================  =========  =========  =========
SLVT to LVT                204        6,199      6,403
SLVT to RVT                23         3,552      3,575
LVT to RVT                 428        9,719      10,147
All                        655        19,470     20,125
=========================  =========  =========  =========

Kept as they were: the 795 clock-tree cells (buffers and clock gates), 60
cells on the reference registers' leaves, the lockup latch, the 774 spare
cells (marked dont_touch first), 257 cells near the ends under the guard
and 1,357 on the inputs' early paths. No hold end at either corner broke
the floor, so no swap was taken back for hold.

=====================  ==================  ==================
Standard cells         Release 1.3         Release 1.4
=====================  ==================  ==================
Leakage, SS            1,298.8 uW          513.0 uW (-60.5%)
Leakage, TT            191.3 uW            61.8 uW (-67.7%)
SLVT                   11,333 (15.1%)      1,355 (1.8%)
LVT                    16,961 (22.7%)      13,217 (17.7%)
RVT                    46,586 (62.2%)      60,308 (80.5%)
=====================  ==================  ==================

Of the 513.0 uW left at SS, the clock-tree cells hold 117.6 uW, 73.9 uW of
it in 135 SLVT clock gates, which the swap leaves alone. The macros' 2,835.8
uW (the abstract models' typical view) stand apart and are an estimate.

Flow timing
-----------

The per-mode check (``make vt-timing``) times release 1.3 and release 1.4
in sessions of their own, each mode alone, with the constraints read after
the extraction, and ``scripts/vt_guard.py`` holds every end to the guard:

==========================================  ==========  ==========
Mode and figure                             Release     Release
                                            1.3         1.4
==========================================  ==========  ==========
func, worst setup at SS                     14.55 ps    14.26 ps
func, ends under 20 ps / 20 to 40 ps        3 / 134     3 / 2,769
mbist, worst setup at SS                    9.75 ps     9.76 ps
mbist, ends under 20 ps / 20 to 40 ps       4 / 134     4 / 1,873
shift, worst setup at SS                    4,461.0 ps  4,461.0 ps
worst hold at SS, every mode                29.24 ps    43.36 ps
worst hold at FF, every mode                13.39 ps    16.36 ps
==========================================  ==========  ==========

The ends under 20 ps are the same before and after; they are port paths
whose budgets moved with the reference register by 0.51 ps. The wall of
near-critical ends (20 to 40 ps) grew from 134 to 2,769 in the functional
mode, which is what a swap by slack leaves.

Clock trees
-----------

The clocks check (``scripts/check_clocks.py``) on both layouts: the trees
keep their cells and masters, and the flops' smaller clock pins moved the
``clk`` tree by 0.1 ps at most.

==============================  ====================  ====================
Clock at SS (TT, FF)            Release 1.3           Release 1.4
==============================  ====================  ====================
``clk`` mean insertion          323.4 (241.8, 195.6)  323.3 (241.8, 195.6)
``clk`` latest sink             352.4 (265.8, 217.1)  352.4 (265.8, 217.0)
``clk`` skew                    48.4 (41.3, 37.1)     48.3 (41.3, 37.1)
``lite_clk`` mean, skew         335.8, 9.6            335.8, 9.6
==============================  ====================  ====================

The own checks on the routed netlist passed (``make vt-checks``): the
four-state reset, shift through all 16 chains, capture through the macro
bypass, the memory test on the netlist (5,136 cycles), the SLVT share, the
floorplan with its spares, the masks, the timing guard and the leakage.

Masks
-----

``scripts/def_masks.py`` compared release 1.3's DEF and release 1.4's:
no wiring statement, net attribute, pin list, special wire or non-default
rule changed, and the base layers changed only by the 20,125 cells with a
new master in its place, whose footprints it compared from the LEFs::

   masks: PASS: no wiring statement changed, base layers changed only by masters swapped in place (20125 cells), net attributes and non-default rules unchanged

Not checked
-----------

At FF, the kit's RVT ``XOR2`` and ``XNOR2`` cells come from a newer
Liberty file whose ``A`` to ``Y`` group the slow file's cell lacks, so the
flow's own timing passes that group by (STA-1122). 71 of the swaps went
to such masters. The sign-off's hold at FF judges them.
