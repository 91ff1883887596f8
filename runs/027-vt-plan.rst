Leakage recovery on release 1.3: the starting point and the plan
================================================================

Release 1.4 is release 1.3 (commit 7e6f53b, DEF SHA-256 prefix
456eaba9c7d222da) with cells swapped to a higher-threshold flavour of the
same footprint wherever the slack allows, on the routed database, with no
cell moved and no wire changed. This record gives the starting point, as
measured on release 1.3's routed layout, and the plan derived from it.

Note that four trial runs of the swap script (a1 to a4, in the next record)
came before this record was written: they were the first runs of a new
script and found the faults of its guard. The starting figures below do
not depend on them. The goals of ``signoff/herbarium_dqp_1g1_vt.toml`` were
set from these figures, not from the trials' counts, and were not changed
after any trial.

Leakage
-------

``scripts/leakage.py`` sums each cell's leakage from the kit's Liberty: the
``leakage_power`` groups without a ``when`` condition, summed over the
cell's supply pins. Every one of the 74,880 logic cells has such groups, so
no state-dependent mean was needed. The SS libraries are at 100 C and
0.63 V, the TT libraries at 25 C and 0.70 V. Clock-tree cells are the
cells whose output drives a net marked ``USE CLOCK``: 563 ``BUFx12`` and 14
``BUFx2`` (the ``lite_clk`` delay chain), all LVT, and 218 clock gates.

=====================  ===========  =============  ==============
Release 1.3            Cells        SS (uW)        TT (uW)
=====================  ===========  =============  ==============
SLVT                   11,333       969.5 (74.6%)  159.8 (83.5%)
LVT                    16,961       248.1 (19.1%)  25.6 (13.4%)
RVT                    46,586       81.2 (6.3%)    5.9 (3.1%)
**Standard cells**     74,880       **1,298.8**    **191.3**
Flops                  9,430        128.8          16.9
Clock-tree cells       795          117.6          16.4
Combinational cells    63,881       1,051.2        157.9
Spare cells            774          1.2            0.1
Macros (apart)         22           2,835.8        2,835.8
=====================  ===========  =============  ==============

The macros' figure is the abstract SRAM models' single typical view (128.9
uW each at 25 C, 0.7 V), used at both corners, so it is an estimate and
stands apart from the standard-cell total. At SS the kit's ``INVx2`` leaks
61.4 nW in SLVT, 9.66 nW in LVT and 1.41 nW in RVT, a factor of 6.4 and
then 6.8. Of the clock-tree cells, 135 clock gates are SLVT (73.9 uW at SS,
5.7% of the total); they stay as they are. The masters of highest leakage
at SS are ``BUFx3`` SLVT (690 cells, 85.0 uW), ``BUFx2`` SLVT (767, 63.0
uW) and ``ICGx8DC`` SLVT (90 clock gates, 58.7 uW).

Slack
-----

The swap script writes each free cell's worst setup slack at SS over its
pins, in the functional and memory-test modes, before any swap
(``slack_before.txt``). ``leakage.py --slack`` bins it:

=======  ======  ===========  ===========  ===========  ============  ======
Flavour  Timed   >= 20 ps     >= 40 ps     >= 60 ps     >= 100 ps     < 20
=======  ======  ===========  ===========  ===========  ============  ======
SLVT     11,198  11,186       11,029       10,734       7,790         12
         (uW)    894.6        877.9        845.8        598.6
LVT      16,298  16,287       16,062       15,682       12,795        11
         (uW)    204.1        201.2        196.5        157.9
RVT      45,754  45,735       45,408       44,990       43,564        19
=======  ======  ===========  ===========  ===========  ============  ======

Almost every SLVT cell lies well above the guard. A cell's slack is shared
by the whole path, though, and one SLVT-to-LVT swap costs a few ps (an
``INVx6`` driving a long net lost 8.8 ps), so a path of 60 ps with a dozen
SLVT cells cannot take them all.

Plan
----

- Swap by slack in two steps, SLVT to LVT and then LVT to RVT, in rounds
  from 400 ps of cell slack down to 20 ps. After each round, update timing
  and take back, slowest arc first, the round's swaps that can move any
  end that broke the guard: the cells on its worst path, the loads of its
  nets, and the sinks on its clock nets up to the root.
- Time the functional and memory-test modes together, at SS for setup and
  at SS and FF for hold. Scan shift at 10 ns needs no setup guard; its
  hold is checked after the swap with the others.
- Keep the clock-tree cells, the lockup latch, the spares (marked
  dont_touch first, since the database read from ECO 2's DEF holds no such
  marks) and the 60 flops on the leaves of the port budgets' reference
  registers. Swap flops like other cells: the frozen check's clock tree
  compares the tree's cells, places and sinks, and a sink's master is not
  among them, which the check confirmed on trial a1.
- The guard: no end under 20 ps of setup slack at SS in any mode unless it
  was there before, and then no lower than the move of the port budgets'
  reference. Hold at least 0 at both corners.
- Reach: if every SLVT cell above the guard went to LVT and every LVT cell
  to RVT, the standard cells would leak about 370 uW at SS, 71% below
  release 1.3. The wall of paths that the guard stops at should leave
  55% to 65%, above the 50% target.

Goals
-----

The goals of the sign-off configuration follow from the plan: no cell
added, removed or moved, no net routed again, and cells resized at most
27,473, the count of free SLVT (11,186) and LVT (16,287) cells whose slack
was at least 20 ps at the start, since each changes its master once at
most and no other cell may change. Power in the sign-off's workload must
not rise above release 1.3's 126.19 mW.
