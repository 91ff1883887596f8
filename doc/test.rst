Herbarium-DQP memory test and scan
==================================

The block tests its 22 SRAM macros with a memory BIST of its own, and 16
scan chains make the logic around them testable. The controller
``dqp_mbist`` broadcasts one address, operation and background to every
macro wrapper at once. Each wrapper (``dqp_sram_*``) drives its macro from
the broadcast, compares the read data itself and keeps a sticky fail bit and
a done bit, so only two bits a macro come back to the register file. In
scan, each wrapper replaces its macro's read data by a bypass, and nearly
every flip-flop is a scan cell in one of the chains.

.. include:: generated/source.rst

Memory test
-----------

Macros and their bits
~~~~~~~~~~~~~~~~~~~~~

Bit ``k`` of ``BIST_FAIL`` and of ``BIST_DONE`` reports on the macro in row
``k``. The bit is found by following the wrapper's fail and done flip-flops
through the read multiplexer to the register file's read data in the
routed netlist. The place is the lower-left corner of the placed macro in the
block's own coordinates, and the orientation is given by its DEF name with
OpenROAD's name in parentheses.

.. include:: generated/macro_map.rst

March C-
~~~~~~~~

For each element the controller walks the row address over 0 to 255 in the
element's order, and it runs all of the element's operations on a row before
it moves to the next row. A read compares the word with the value that the
element expects, one cycle after the read.

=======  =====  ==========
Element  Order  Operations
=======  =====  ==========
M0       up     w0
M1       up     r0, w1
M2       up     r1, w0
M3       down   r0, w1
M4       down   r1, w0
M5       up     r0
=======  =====  ==========

The six elements run twice, first on a checkerboard and then on a solid
background (release 1.3; earlier releases ran the solid pass first). In the
solid pass every bit of a word holds the element's value. In the
checkerboard pass the value is inverted in the odd bits of even rows and in
the even bits of odd rows, so neighbouring bits and neighbouring rows hold
opposite values. The last write of the solid pass (M4, w0) leaves every word
of every macro at 0.

The 32-word and 64-word macros take part in the same sweep. Their wrappers
hold the chip enable low and skip the compare on rows beyond their depth, so
each of them sees a complete March C- on its own rows, and the 256-word
macros set the length of the test.

Each row costs one cycle an operation, 10 in all. The two passes over 256
rows take 2 x 256 x 10 = 5,120 cycles, and clearing the wrappers' bits,
finishing and the registered broadcast add 3, so ``STATUS`` shows done 5,123
cycles after the controller takes the start (about 5.1 us at 1.0 GHz). The
testbench counts from the edge at which the start write reaches the core to
the read of ``STATUS`` that shows done, and reports it as ``mbist_cycles``.
It measured 5,136 on the RTL and on the synthesized and routed netlists (runs
008 and 009), against the bound of 20,000. The rest of its count lies
between the AXI4-Lite write and the controller, and in the polling of
``STATUS``.

Running the test
~~~~~~~~~~~~~~~~

The registers and the rule for the start are given in the Registers and
Memory test sections of the Herbarium-DQP interface page. In short:

1. Stop the event and request sources, and wait until ``STATUS`` bit 0
   (idle) is set.
2. Write 1 to ``BIST_CTRL``.
3. Read ``STATUS``. Because the test runs far longer than an AXI4-Lite
   access, a read issued after the write's response sees bit 1 (running)
   whenever the test started. If bit 1 is clear, the start was ignored or dropped because the
   block was busy or a request or an event came in, and you must start again
   from step 1.
4. Poll ``STATUS`` until bit 2 (done) is set, then read ``BIST_DONE`` and
   ``BIST_FAIL``. A passing test leaves ``BIST_DONE`` at 0x3FFFFF and
   ``BIST_FAIL`` at 0. ``STATUS`` bit 3 is set when any fail bit is.
5. Write every consumer's whole context again before you send it a request,
   because the macros now hold the test's last background and the queues
   are empty. From release 1.1 the test also clears every consumer's tail,
   credit and lines in flight, so a context read right after it returns
   tail 0 and credit 0. From release 1.3 that background is solid 0, so the
   read returns base, size and mask 0 as well, and no line leaves for a
   consumer until you write its context, whatever credits a request
   returns. In releases 1.1 and 1.2 the macros hold the checkerboard, and a
   request that returns credits can issue lines before the write.

Note that a dropped start leaves ``STATUS`` bit 2 and ``BIST_DONE`` as an
earlier test left them, so only bit 1 in step 3 tells you that this test
ran.

The test runs on ``clk`` at 1.0 GHz. The memory-test mode of the constraints
(``constraints/mbist.sdc``) holds the controller's enable, so that every
wrapper's multiplexers select the test side, and it is signed off together
with the functional mode (Clocks section of the integration page). Because that enable also clears the working registers from release 1.1,
they load a constant in this mode, and their paths are timed in the
functional mode alone.

Scan
----

Test mode
~~~~~~~~~

Setting ``test_mode`` to 1 puts the block into scan test and does three
things.

- Every clock gate passes its clock, because its test enable is
  ``test_mode`` or ``scan_en``.
- The reset synchronizers pass ``rst_n`` and ``lite_rst_n`` straight to the
  registers, so the tester controls both resets directly. Hold them high
  except in a pattern that resets.
- Each macro wrapper replaces the read data by its own write data with the
  address, chip enable and write enable folded in by XOR. Scan therefore
  controls and observes the logic on both sides of every macro, its address
  and control pins included, and a capture never loads a macro's unknown
  output.

Shift
~~~~~

To shift, hold ``test_mode`` and ``scan_en`` at 1 and pulse ``clk`` and
``lite_clk`` together, one bit a pulse. The shift mode of the constraints
(``constraints/shift.sdc``) times both clocks at a period of 10 ns with
aligned rising edges, and it gives every port 5.0 ns outside the block. At
sign-off the shift mode met setup by +4,391 ps at SS and hold by +34.4 ps at
SS and +15.7 ps at FF (run 013).

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Its clock domains
are listed in the order that the chain passes them, each with its number of
cells, and a cell behind a clock gate counts with the clock that feeds the
gate. Each scan cell passes on the complement of its state from its ``QN``
output, so a chain with an odd number of inversions delivers at
``scan_out`` the complement of what went in at ``scan_in`` (column
Inverts). ``scan_out`` is driven by a buffer from the last cell of the
chain.

.. include:: generated/scan_chains.rst

A chain that passes from the ``clk`` part to the ``lite_clk`` part has a
lockup latch between the last ``clk`` cell and the first ``lite_clk`` cell.
The latch is clocked from the ``clk`` tree of the cell before it, so that
skew between the two trees cannot make a bit skip a cell.

.. include:: generated/lockup_latches.rst

The flip-flops below are in no chain. They are the stages of the two reset
synchronizers. The stages with an asynchronous reset have no scan twin among
the cells that the flow swaps in, and the flow leaves the first stage of
each synchronous chain out on purpose (setting ``scan_exclude``).

.. include:: generated/unchained_flops.rst

The 1.1 GHz grade (release 1.2) has chains of its own, stitched by location
on its own placement: 16 chains of 588 to 589 cells with one lockup latch,
and the same six unchained stages (``build/1g1/scan_chains.rpt``).
Its 86 spare flip-flops (``spare_0_dffhqnx1`` to ``spare_85_dffhqnx1``,
``DFFHQNx1_ASAP7_75t_R``) are in no chain either. They are added after the
chains are stitched, for later metal-only changes, and a spare flop has no
scan input, so a change that uses one needs no new chain order. Their D
inputs are tied low, so no capture or shift depends on them. The grade's
shift, capture and memory-test checks pass on its routed netlist (run 022).

Capture and its limits
~~~~~~~~~~~~~~~~~~~~~~

To capture, set ``scan_en`` to 0 with ``test_mode`` still at 1, and pulse
both clocks once.

No ATPG pattern set is in the repository. Its own capture test (``make
scan-capture``) loads random states into the routed netlist, places a
stuck-at 0 and a stuck-at 1 in turn on the net at each address, chip-enable
and write-enable pin of the 22 macros, and checks that one capture through
the bypass changes the scan state. In run 011 each of the 204 pins was
observed at both polarities, with 235 patterns, and random patterns alone
reached every pin. The test has these limits:

- The fault sits on the net at the macro pin, behind the BIST multiplexer. A
  fault on the multiplexer's functional input is not injected.
- Up to run 010 the third static context macro held no field, and only
  directed patterns reached its pins. Since closure row D5 each static
  macro holds a field, and random patterns reach all three (run 011). The
  test still arms the comparators directly in its directed patterns.
- The simulation has no delays, and the constraints have no mode with
  ``test_mode`` at 1 and ``scan_en`` at 0, so the capture cycle itself has
  not been timed.

Checks in the repository
------------------------

Each check below has a ``-cases`` target that shows it failing on bad
inputs, and ``make signoff`` runs them all on the routed netlist.

=======================  ===========================================  ==========================================
Target                   What it checks                               Result on the routed netlist (run 011)
=======================  ===========================================  ==========================================
``make gate-bist``       the testbench's memory-test runs (``bist``   2 runs passed, each test within 20,000
                         and ``bist_fault``) on the netlist           cycles
``make scan-shift``      a shift through every chain, with the        16 chains shifted, lengths as reported
                         lengths of the scan report
``make scan-capture``    each macro's address and enable pins seen    22 macros, 204 pins, all observed
                         by one capture through the bypass
=======================  ===========================================  ==========================================

Generated tables
----------------

The tables of this page and of the Herbarium-DQP integration page are
written by ``scripts/dft_tables.py`` from the
routed DEF and netlist, the scan report of the stitch stage and the three
timing models. Run it again after every new layout, from the top of the
repository, and name the run that made the layout:

.. code-block:: text

   python3 scripts/dft_tables.py --def build/flow/6_final.def \
       --netlist build/flow/6_final.v --scan-report build/flow/scan_chains.rpt \
       --liberty build/flow/views/herbarium_dqp_SS.lib \
                 build/flow/views/herbarium_dqp_TT.lib \
                 build/flow/views/herbarium_dqp_FF.lib \
       --run NNN --out doc/generated

The script reports its progress and writes nothing unless every table can
be made. It stops with a message and exit status 1 on a missing input, a
line that it cannot read, a macro that the DEF and the netlist do not
share, a chain that it cannot trace from ``scan_in`` to ``scan_out`` or that
differs from the scan report, and a macro whose bit it cannot find. The
files ``tests/cases/dft_tables_*`` are bad inputs on which it must fail:

.. code-block:: text

   python3 scripts/dft_tables.py --def build/flow/6_final.def \
       --netlist build/flow/6_final.v \
       --scan-report tests/cases/dft_tables_chain_missing.rpt \
       --liberty build/flow/views/herbarium_dqp_*.lib --out build/docs/case

and likewise with ``--def tests/cases/dft_tables_macro_missing.def`` or
``--def tests/cases/dft_tables_unreadable.def`` and the scan report of the
build.
