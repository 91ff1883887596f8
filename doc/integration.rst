Herbarium-DQP integration
=========================

Herbarium-DQP (``herbarium_dqp``) is handed to chip integration as release
1.1, a flat ASAP7 hard block that runs its core on ``clk`` at 1.0 GHz and
its AXI4-Lite port on ``lite_clk`` at 500 MHz. The processor carries four
instances, one per mesh quadrant. You place each instance from its abstract,
time it with its timing models, feed it through its own M9 supply straps,
and program it over AXI4-Lite after every reset and memory test. The ports
and their behaviour are given in the Herbarium-DQP interface page, and the
memory test and scan in the Herbarium-DQP memory test and scan page. For
the processor's faster part, release 1.2 runs the same block at 1.1 GHz in
the same outline and pins, release 1.3 is release 1.2 with one change
to the memory test made in metal alone, and release 1.4 is release 1.3
with its leakage cut by threshold swaps. Release 1.5 replaces release 1.4:
five faults of the RTL repaired, laid out afresh at 1.1 GHz in the same
outline and pins. The sections 1.1 GHz grade (release 1.2), Release 1.3,
Release 1.4 and Release 1.5 at the end of this page give what differs.

.. include:: generated/source.rst

Hand-off views
--------------

Release 1.1 is the routed layout of release 1.0 with engineering change 1,
in which the memory test clears every consumer's working registers (see the
Herbarium-DQP specification, section Engineering change 1). The change adds
25 cells and moves none, so the outline, pins, supply straps, placement of
every other cell and the clock trees are those of release 1.0. ``make
eco-views`` writes the views of release 1.1 into ``build/eco1/views``, and
``make views`` those of release 1.0 into ``build/flow/views``. The abstract
and the timing models of each release are kept in ``views/release-1.1`` and
``views/release-1.0``.

==================  ==============================================================
File                Contents
==================  ==============================================================
``.lef``            abstract with the outline, pins and obstructions
``_SS.lib``,        timing models at the slow, typical and fast corners, of the
``_TT.lib``,        functional mode and without the ports' driving cells
``_FF.lib``
``.v``              routed netlist without taps and fill
``.spef``           parasitics of the routed layout
``.sdc``            constraints of the functional mode
``.gds``            layout of the cells and wires
==================  ==============================================================

Every name begins with ``herbarium_dqp``. The SRAM macros are the kit's
abstract models, so the GDS holds no layout for them.

Outline
-------

.. include:: generated/outline.rst

Pins
----

The first table counts the signal pins by edge and layer, and the second
gives each port group with its edge and span. A span runs between the pin
centres, measured from the die's lower-left corner in the block's own
orientation (x along the south and north edges, y along the west and east
edges).

.. include:: generated/pins_by_edge.rst

.. include:: generated/port_groups.rst

Routing over the block
----------------------

The block uses every metal layer of the kit up to M9. Signals are routed on
M2 to M7 and use M1 only to reach the cells' pins (flow setting
``signal_layers``), clock trees run on M4 to M7, and M8 and M9 carry the
supply mesh alone. Run 013 measured 793,696 um of signal wire on M2 to M7
and none on M1, M8 or M9. The abstract obstructs M1 to M9 over the whole
outline and leaves only V9 and Pad free. You must therefore route nothing
over the block below V9, and take through-signals around it.

Supplies
--------

The block has one supply pair, ``VDD`` at 0.63 V at the slow corner and
``VSS``. Its pins are the M9 straps of its own grid, which run over the whole
height of the core. Connect your grid to every strap of both nets.

.. include:: generated/supply_pins.rst

Inside the block the grid continues down to the cell rails. Each strap
pitch below holds one VSS and one VDD strap, and the rails alternate between
the two nets from one cell row to the next.

=====  ==================================================  ==========  ==========  ==========
Layer  Use                                                 Direction   Width (um)  Pitch (um)
=====  ==================================================  ==========  ==========  ==========
M1     rails along the cell rows                           horizontal  0.018       0.270 (row)
M2     rails along the cell rows                           horizontal  0.018       0.270 (row)
M5     straps over the core, the bank macros and the       vertical    0.120       2.160
       line-buffer macros, landing on the macros' M4 pins
M5     straps over the context macros                      vertical    0.120       1.080
M6     straps                                              horizontal  0.288       4.320
M7     straps under each M9 strap, joining M6 to the mesh  vertical    0.544       12.000
M8     mesh                                                horizontal  1.600       8.640
=====  ==================================================  ==========  ==========  ==========

Static IR drop was checked with the M9 straps as ideal supplies, so the
figures below are the block's own drop from its pins to the cells. The
specification (section Power grid) allows 3% of the 0.63 V supply, 18.9 mV,
on each rail. Because the drop of your grid up to the straps adds to the
block's, your grid must keep within the rest.

======  ====================  =================  ==========================
Rail    Drop in the block     Share of 0.63 V    Left to your grid
======  ====================  =================  ==========================
VDD     7.10 mV               1.13%              11.8 mV (1.87%)
VSS     4.99 mV               0.79%              13.9 mV (2.21%)
======  ====================  =================  ==========================

The drops come from run 017, on the grid of the layout of release 1.1
(release 1.0, run 013: 7.10 mV and 5.00 mV). The sign-off
command reports them as 1.01% and 0.71%, shares of 0.70 V rather than of
the 0.63 V that the limit refers to. Both drops are estimates, because the
macros' currents come from the abstract SRAM models.

In the testbench's sustained workload one instance draws 114.7 mW at TT,
102.2 mW of it in the macros (runs 013 and 017), so four instances draw about
459 mW. This
figure is an estimate on the same models.

Clocks
------

``clk`` is the 1.0 GHz core clock. ``lite_clk`` runs at 500 MHz and must be
made outside the block from ``clk``, with its rising edges on every other
rising edge of ``clk``, because the block times the two as one synchronous
pair. Bring ``lite_clk`` to its pin within 50 ps of ``clk``, early or late,
in every mode and at every corner. The constraints time every path between
the two clocks with that offset (specification, section Clocks, resets and
modes), and the block meets setup and hold with it (runs 011 and 013).

The timing models give the delay from each clock pin to the block's earliest
and latest clock sinks. The spread of ``clk`` includes the macros' own clock tree, which the block
runs about 70 ps ahead of its registers at SS. The minimum period is the
model's own bound for the clock at the pin.

.. include:: generated/clock_insertion.rst

The port budgets below count from the mean arrival of each clock at the
block's registers, not from the pin. Run 013 gave a mean clock arrival at
the registers at SS of 307 ps for ``clk`` and 313 ps for ``lite_clk``, so
balance your tree to the block as a sink of about that insertion delay; the
ECO of release 1.1 left the clock trees as they were. At sign-off the block
met setup by +43.7 ps at SS in the functional and memory-test modes and hold
by +15.7 ps at FF (release 1.1, run 017; release 1.0, run 013: +44.7 ps and
+15.7 ps).

The timing models hold the block's 5% on-chip derate in their input
setup and hold checks and in their output arcs, whose late delays are
scaled by 1.05 and early delays by 0.95. Set the derate of each instance
to 1.0 (``set_timing_derate -late 1.0 -cell_delay`` and ``-early 1.0`` on
the instance), or a derate that you give the whole design is applied a
second time, and the clock-to-output of ``axi_awvalid`` at SS comes out
28 ps later. The clock sink delays in the table above are not derated.

Resets
------

``rst_n`` resets the core and ``lite_rst_n`` the AXI4-Lite port. Both are
active low. Each is asserted asynchronously and released through a
synchronizer in its own clock domain inside the block, so you can drive it
without synchronizing it to either clock. A pulse of any length resets the
whole domain, also one that spans no clock edge, if it meets the minimum
pulse width of the synchronizer's asynchronous-reset flip-flops, at most
81 ps at the slow corner for a reset slew up to 80 ps. Assert both at
power-on.

``rst_n`` is also the reset of the AXI4 write link and of the credit link.
You must reset the fabric port that the block writes to and the receiver of
its credit messages with ``rst_n``, so that no B response for a line issued
before a core reset arrives after it. ``lite_rst_n`` resets only the
AXI4-Lite channel registers, and a transaction in progress is abandoned
without a response. Reset the AXI4-Lite master with it, or make the master
give up an access that is in flight at the reset. The Resets section of the
interface page gives the full effect of each reset.

Port budgets
------------

Every port is registered at the boundary, the ``valid`` and ``ready``
outputs come from flip-flops, and no path runs from an input port to an
output port. The block assumes that its neighbours use at most the external
delays below. An input budget is the time from the clock edge to the input
settling at the pin, and an output budget is the time that the neighbour
needs after the pin before its own edge.

=================================  ===========================================  ==========  ===========
Interface                          Ports                                        Input (ps)  Output (ps)
=================================  ===========================================  ==========  ===========
Enqueue and burst request          ``enq_*``, ``req_*``                         400         400
AXI4 write address and data        ``axi_aw*``, ``axi_w*``                      550         550
AXI4 write response                ``axi_b*``                                   500         500
Credit                             ``crd_*``                                    450         450
AXI4-Lite, on ``lite_clk``         ``lite_*``                                   1,000       1,000
Scan and test, func and mbist      ``test_mode``, ``scan_en``, ``scan_*``       500         500
Every port, shift                                                               5,000       5,000
=================================  ===========================================  ==========  ===========

The minimum external delay is 0 ps for every port, so an input may change
from the clock edge on and an output holds until the edge. The constraints
drive every input with ``BUFx4_ASAP7_75t_R`` and load every output with
10 fF. In functional operation hold ``test_mode`` and ``scan_en`` low, and
tie ``scan_in`` low where no test network reaches it.

Programming
-----------

After power-on, after a core reset and after a memory test, you must write
each consumer's whole context before you send that consumer a request. Write
it through the staging registers ``CTX_BASE_LO`` to ``CTX_MASK2`` and
``CTX_CMD`` with bit 8 set, as the Context and Registers sections of the
interface page describe.

==================  ==========================================  ==========================================
Event               What the block loses                        What you write again
==================  ==========================================  ==========================================
Power-on            everything                                  every context, the priority levels
Core reset          queues, pipeline, working tail, credit and  every context, the priority levels
(``rst_n``)         lines in flight, levels, ``ERROR`` and the
                    counters
Memory test         queues, the contents of the context         every context
                    macros, and (release 1.1) working tail,
                    credit and lines in flight; from release
                    1.3 every context reads 0
``lite_rst_n``      the AXI4-Lite transaction in progress       a write that was in flight at the reset
alone
==================  ==========================================  ==========================================

Priority levels reset to 0, so write ``LEVEL[w]`` only where you need other
levels.

Memory test and scan
--------------------

To run the memory test, stop the event and request sources, wait for
``STATUS`` to show the block idle, write 1 to ``BIST_CTRL`` and poll
``STATUS``. Afterwards you must write every context again. A request that
is still offered when the test starts waits through it and is taken at its
end with its consumer's credit at 0. From release 1.3 its consumer's mask is
then empty, so the burst ends at once and its credit message reports all
its lines unserved, whatever credits it returned. Releases 1.1 and 1.2 need
such a request to return no credits. The steps, the
length of the test, the bit of each macro and the way to tell a dropped
start from a test that ran are given in the memory test and scan page.

For scan, set ``test_mode`` to 1, which hands the resets and every clock
gate to the tester, shift with ``scan_en`` at 1 and both clocks pulsed
together, and capture with ``scan_en`` at 0. The 16
chains, their lengths and their lockup latch are listed in the memory test
and scan page.

Estimates
---------

Three kinds of figures rest on the abstract SRAM models and are estimates:

- the power of the block,
- the static IR drop,
- the timing of every path through a macro, since the macros' only timing
  view is typical and the constraints derate it by 10% at every corner.

The generated tables of this page come from ``scripts/dft_tables.py``. The
Generated tables section of the memory test and scan page gives the command
that makes them again for a new layout.

1.1 GHz grade (release 1.2)
---------------------------

Release 1.2 is the 1.1 GHz grade of release 1.1, for the processor's faster
part. It has release 1.1's function, outline, pins, pin order and supply
straps, so it takes the same place in the quadrant and replaces release
1.1's views one for one. It runs ``clk`` at 1.1 GHz (909 ps) and
``lite_clk`` at 550 MHz (1818 ps). ``make grade`` writes its views into
``build/1g1/views``, and its abstract and timing models are kept in
``views/release-1.2``. What this section leaves out is as for release 1.1.

Clocks. Bring ``lite_clk`` within 50 ps of ``clk``, as for release 1.1.
The sign-off of run 022 gave a mean clock arrival at the registers at SS of
323.4 ps for ``clk`` and 335.8 ps for ``lite_clk``, with the macros' tree
67 to 74 ps ahead of the registers that drive them, so balance your tree to
the block as a sink of about that insertion delay. At sign-off the grade
met setup by +22.7 ps at SS in the functional and memory-test modes and hold
by +15.3 ps at FF.

Port budgets. Each port keeps the share of the period that it has at
1.0 GHz, and the minimum external delay is still 0 ps:

=================================  ===========================================  ==========  ===========
Interface                          Ports                                        Input (ps)  Output (ps)
=================================  ===========================================  ==========  ===========
Enqueue and burst request          ``enq_*``, ``req_*``                         363.6       363.6
AXI4 write address and data        ``axi_aw*``, ``axi_w*``                      500.0       500.0
AXI4 write response                ``axi_b*``                                   454.5       454.5
Credit                             ``crd_*``                                    409.1       409.1
AXI4-Lite, on ``lite_clk``         ``lite_*``                                   909.0       909.0
Scan and test, func and mbist      ``test_mode``, ``scan_en``, ``scan_*``       454.5       454.5
Every port, shift                                                               5,000       5,000
=================================  ===========================================  ==========  ===========

Supplies and power. The grid is release 1.1's. The specification allows
3% of the 0.63 V supply on each rail, with each macro's power raised by 10%
with the clock.

======  ====================  =================  ==========================
Rail    Drop in the block     Share of 0.63 V    Left to your grid
======  ====================  =================  ==========================
VDD     7.77 mV               1.23%              11.1 mV (1.77%)
VSS     5.47 mV               0.87%              13.4 mV (2.13%)
======  ====================  =================  ==========================

The drops come from run 022, which the sign-off command reports as 1.11%
and 0.78%, shares of 0.70 V. In the testbench's sustained workload at
1.1 GHz one instance draws 126.2 mW at TT, 112.1 mW of it in the macros
(run 022), so four instances draw about 505 mW. The drops and the power
are estimates, because the macros' currents come from the abstract SRAM
models.

Spare cells. The grade carries 86 groups of spare cells for metal-only
changes, 774 cells in all, about 1% of its standard cells. Each group is
placed side by side in one row and holds the cells below, every input tied
to the group's ``TIELOx1`` and every output open. The groups stand on a
staggered grid of about 15 um over the rows outside the macros' halos and
the fences, with at least one in every region of a 4 x 6 grid over the core
that has free rows (specification, section 1.1 GHz grade). The cells are
named ``spare_N_KIND``, where N is the group from 0 to 85.

==================  =====  ==============================================
Cell                Count  Use
==================  =====  ==============================================
``TIELOx1_R``       86     tie-off of the group's inputs
``INVx2_R``         86     inverter
``BUFx2_R``         86     buffer
``NAND2x1_R``       86     NAND2
``NOR2x1_R``        86     NOR2
``AOI21x1_R``       86     AOI21
``OAI21x1_R``       86     OAI21
``AO22x1_R``        86     AND-OR, which stands for a multiplexer, since the kit has none
``DFFHQNx1_R``      86     flip-flop, clocked by ``clk``, D tied low
==================  =====  ==============================================

The gates are dont_touch in the layout. The flops are not, because the
clock tree reaches them, and they are on no scan chain
(``spare_0_dffhqnx1`` to ``spare_85_dffhqnx1``), so that a change that uses
one needs no new chain order. A capture or shift pattern therefore never
loads them, and each holds the low level of its D input once the clock
runs.

Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 2, made on its routed layout with one
of its spare cells. Its outline, pins, cells, clock tree and wiring on M5
to M9 are those of release 1.2, so its abstract is release 1.2's and its
timing models differ from release 1.2's by rounding (at most 0.01 ps). You
replace release 1.2's GDS and views with those of ``views/release-1.3``.

The change is seen only after a memory test. The test runs its
checkerboard pass first and its solid pass last, so every word of every
macro is 0 at its end and every consumer's context reads 0. A request that
waited through the test ends its burst at once with all its lines unserved.
You must still write every context before you send requests, as after any
memory test.

Spares left. ECO 2 used one ``AO22x1`` (``spare_24_ao22x1``, at 123.0 um,
55.4 um). Group 24 keeps its other cells, and 85 groups are unused, at
least one in every region of the 4 x 6 grid that has free rows.

==================  =====================
Cell                Unused in release 1.3
==================  =====================
``TIELOx1_R``       86 (one drives group 24's used spare's second pair)
``INVx2_R``         86
``BUFx2_R``         86
``NAND2x1_R``       86
``NOR2x1_R``        86
``AOI21x1_R``       86
``OAI21x1_R``       86
``AO22x1_R``        85
``DFFHQNx1_R``      86
==================  =====================

Release 1.4
-----------

Release 1.4 is release 1.3 with 20,125 of its cells swapped to a
higher-threshold flavour of the same footprint: 6,403 from SLVT to LVT,
3,575 from SLVT to RVT and 10,147 from LVT to RVT. Every cell keeps its
place and every wire and via stays, so the outline, pins, abstract and
spare cells are those of release 1.3, and the abstract in
``views/release-1.4`` equals release 1.3's. The timing models differ,
since the swapped cells are slower, and you replace release 1.3's GDS and
views with those of ``views/release-1.4``. The clock-tree cells were not
swapped.

The standard cells leak 513.0 uW at SS (100 C, 0.63 V), against 1,298.8 uW
in release 1.3, and 61.8 uW at TT, against 191.3 uW. The macros' leakage
comes from the abstract SRAM models and is not part of these figures.

Release 1.5
-----------

Release 1.5 repairs five faults of the RTL of releases 1.0 to 1.4 (the
line rate under the sustained workload, an early burst end, the order of a
zero-line credit message, a context write across a core reset and a short
reset pulse) and is a new layout of that source at 1.1 GHz (909 ps at SS),
with spare cells, placed in release 1.4's frame. Its outline, pins, pin
order and supply pins are release 1.4's, so it takes release 1.4's place
in the quadrant, and the pins of the abstract in ``views/release-1.5``
equal release 1.4's; its obstructions, timing models and GDS are new, and
you replace all of release 1.4's views with them. Clocks, port budgets and
constraints are those of release 1.2.

What changes for you:

- Hold either reset low for at least the minimum pulse width given in the
  Resets section above. A shorter pulse may clear only part of a
  synchronizer.
- The staging registers ``CTX_BASE_LO`` to ``CTX_MASK2`` are not reset. A
  context command that waits across a core reset is carried out after it
  with what software staged. Write every context after power-on, a core
  reset and a memory test, as before.
- At one event a cycle under the sustained workload of the interface page
  the block gives 641 lines a thousand cycles, so bursts run closer
  together and the fabric sees about 2.8 times the line rate of release
  1.4.

The static IR drop is 1.23% (7.76 mV) on VDD and 0.87% (5.45 mV) on VSS of the 0.63 V
supply, and the power on the sustained workload at TT is 125.01 mW (run
034), estimates on the abstract SRAM models. The standard cells leak
1,303.1 uW at SS (100 C, 0.63 V) and 193.3 uW at TT, since release 1.5
has no threshold swap.
