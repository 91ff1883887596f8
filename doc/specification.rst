Herbarium-DQP specification
===========================

Herbarium-DQP (``herbarium_dqp``) is the dequeue batch packer of one mesh
quadrant's hardware queue manager. Producers enqueue 16-byte events into
``QUEUES`` queues, consumers ask for bursts of 64-byte lines, and the block
packs up to four events into each line and writes the line into the
consumer's ring in memory over AXI4. The processor carries four copies, one
per quadrant. It is one flat ASAP7 block at 1.0 GHz at the SS corner (0.63 V,
100 C), with about 50,000 standard cells and 22 SRAM macros, memory BIST and
full scan.

What is seen at the ports and in the registers is given in the Herbarium-DQP
interface page. This page gives the structure, the timing and the floorplan.

Sizes
-----

===============================  =====================================================
Item                             Value
===============================  =====================================================
Queues ``QUEUES``                48, set by trial synthesis from the range 48 to 96
Queue depth                      2,048 / ``QUEUES``, rounded down to a multiple of 8
Banks                            8, each two ``fakeram_256x64`` side by side
Consumer context                 four ``fakeram_32x46``, one 184-bit word a consumer
Line buffer                      two ``fakeram7_64x256``, low and high halves of a line
Outstanding lines                64, one a line-buffer slot; the slot is the AXI ID
Consumers                        32
Priority levels                  8, three bits a queue
===============================  =====================================================

Event ``i`` of queue ``q`` lives in bank ``i mod 8`` at row
``q * (DEPTH / 8) + (i mod DEPTH) / 8``. At 64 queues that is four rows a
queue in each bank and all 256 rows used; at 48 queues five rows and 240
rows; at 96 queues two rows and 192 rows. Consecutive events of a queue fall
in consecutive banks, so four consecutive events never share a bank.

The three static context macros hold the ring base (36 bits), the ring size
(4 bits) and the queue mask (``QUEUES`` bits), 88 of their 138 bits at 48
queues and 136 at 96. Each of the three holds a field at every ``QUEUES``
from 48 to 96, so that each serves the function and its pins reach scan
through the bypass:

==========  ==========================================================
Macro       Bits
==========  ==========================================================
0           35:0 base, 39:36 size, then mask bits beyond 92 queues
1           mask bits 0 to ``L`` - 1, with ``L`` = min(46, ceil(``QUEUES`` / 2))
2           the next min(46, ``QUEUES`` - ``L``) mask bits
==========  ==========================================================

At 48 queues macro 0 holds 40 bits and macros 1 and 2 hold 24 mask bits
each; at 96 queues macro 0 holds 44 bits and macros 1 and 2 hold 46 each.
The fourth macro holds the tail and the credit (32 of 46 bits).

Data flow
---------

.. code-block:: text

   enq_* --> dqp_enqueue --> dqp_bank x8 --> dqp_gather --> dqp_ring_writer --> axi_aw*, axi_w*
                  |              ^               (line register,      |  ^
                  v              |                line queue)         |  axi_b*
           dqp_queue_state --> dqp_select <-- dqp_burst <-- req_*     v
                                   ^              |            crd_* (credit messages)
                                   +-- dqp_context (4 macros, working registers)

   lite_* --> dqp_lite (lite_clk) --> dqp_regs (clk) --> context, levels, dqp_mbist

============================  =====================================================
Module                        Job
============================  =====================================================
``herbarium_dqp``             top level, wiring only
``dqp_enqueue``               enqueue skid buffer, queue number check, bank write
``dqp_queue_state``           head, count and level of each queue in flip-flops
``dqp_bank``                  one bank: two 256x64 wrappers
``dqp_select``                priority selector, stages A1, A2 and B
``dqp_gather``                crossbar of four 128-bit 8-to-1 selects, and the
                              three-entry line queue behind it
``dqp_burst``                 request skid buffer and burst engine
``dqp_context``               the four context macros and the working registers
``dqp_ring_writer``           slots, AW and W issue, W backlog, B handling,
                              retirement and credit messages
``dqp_lite``                  AXI4-Lite slave on ``lite_clk``
``dqp_regs``                  register file on ``clk``
``dqp_mbist``                 March controller for all 22 macros
``dqp_sram_*``                macro wrappers: BIST multiplexers, scan bypass and
                              the local comparator
``dqp_clock_gate``            clock gate with test enable
``dqp_reset_sync``            reset synchronizer
============================  =====================================================

Pipeline
--------

A burst request flows through fixed stages, one a clock edge.

=====  ==========================================================
Edge   Step
=====  ==========================================================
E0     request accepted into its register
E1     context macros read at the consumer's address
E2     selector stage A1 registered, fed straight from the read data
E3     selector stage A2 registered, candidate register loaded
E4     selector stage B registered, bank addresses at the macros
E5     banks read
E6     crossbar output in the line register
E7     AW and W valid at the output registers
=====  ==========================================================

The RTL splits stage A into three registered stages (A1, A2 and A3),
because the two-stage split measured 24 to 28 logic levels at SS. The cycle
is made up after the banks: the crossbar output loads the AW and W output
registers directly, and the line queue takes only lines that cannot go
straight out. The first line of a burst to an idle block has
``axi_awvalid`` high seven cycles after the request is accepted, one inside
the bound of eight. A stage
added anywhere on this path must be taken out elsewhere.

A pass (the context read, A1 and A2) starts in every cycle and never waits.
It loads the candidate register as it leaves A2, or is dropped there. While
a burst is in stage B, each pass reads its own consumer's context again, and
its load replaces the candidates with the best four queues on queue state
two cycles older than the load. A candidate that runs empty is therefore
replaced within three lines without stopping stage B. In the last four lines
of a burst whose candidates all hold events, the passes read the next
request instead, so that its pass reaches A2 as the burst ends and the next
burst follows with no idle cycle. A candidate that runs empty then brings
the refresh passes back, and its replacement takes four lines. A pass of the
next request loads only at the edge at which the current burst ends, or
with no burst in stage B; otherwise it is dropped and the next cycle's pass
reads again. The pass that loads as a burst ends was read three cycles
earlier, so it does not see that burst's last three lines, and the next
burst's first refresh pass loads only as its fifth line is chosen: a queue
that those three lines empty can hold a place among the next burst's
candidates for its first four lines (the interface page, section Lines,
gives the bound). A context command takes the static context memories ahead of
the pass, whose cycle is then lost.

Selector
~~~~~~~~

Stage A takes the consumer's candidate queues, those in its mask with
events, by level and then round robin within a level. A1 finds the first four
queues of each level and A2 merges across levels into at most four
candidates, whose head and count it reads from the queue table in its own
cycle and copies into the candidate register. The choice of queues rests on
state two cycles old, but the head and count do not. When A2 loads a
candidate it forwards the head and count from stage B's current result, from
the pending write-back of the queue table and from the enqueue of the same
cycle. Without that, a burst that follows another burst sharing a
queue would copy a stale head and deliver events twice.

Stage B walks the four candidates in order and places each one's events, from
its head, into free slots. A queue stops at its first event whose bank is
already used by the line or is written by the enqueue at the edge of the
line's read. Stage B loops only through the candidate register, which it
updates in the same cycle with the events that it takes and the events that
the enqueue adds, so one consumer can receive one line a cycle. The 64 queue
entries are written back one cycle later, off the loop. A queue that stage B
empties leaves the next cycle's eligibility at once, and a line with no event
is never issued.

Enqueue
~~~~~~~

The enqueue unit registers its bank and row one cycle before the write, so
the selector knows which bank it takes at each macro edge. It always wins its
bank, so the enqueue port never stalls for a bank conflict. A row freed by a
read can be written from the edge after that read. An event for a full queue
waits in the skid buffer and stalls the port.

Ring writer
~~~~~~~~~~~

Each line takes the next slot in issue order, is written into the line buffer
at that slot, and goes into the AW and W output stages at one edge, so both
are offered together when both channels are free. Each output stage, and the
credit output, is a skid buffer (an output register and one skid entry), so
``axi_awready``, ``axi_wready`` and ``crd_ready`` reach only their own
stage and every other decision sees a registered room flag. When a line
cannot go straight out, it waits in the line buffer; up to four such lines
form a backlog, read back in issue order ahead of any new line, and a
backlog of ``k`` lines drains in about ``k + 1`` cycles once both channels
are free. Lines that stage B has already selected when the output is held go
into a three-entry line queue behind the crossbar, and stage B stops, on a
registered count, while the queue could not hold the lines in flight. Every
bank read therefore happens at the edge for which stage B checked the
enqueue bank.

Retirement walks the slots in issue order and retires a slot once its B has
arrived. A run of retiring slots of one consumer, at most eight, becomes one
credit message; the working tail, credit and lines in flight take the
retirement one edge after the message is formed, and a message formed in
that cycle adds the retirement still on its way to its tail. The ordering of AW, W, B,
retirement and slot reuse is model-checked; the Herbarium-DQP ordering model
page gives the models and results. The models leave out the skid entries of
the output stages, which keep order and hold each transfer once.

Bursts and credit
~~~~~~~~~~~~~~~~~

A burst may issue a line while the consumer's credit exceeds its lines in
flight. It ends early when that fails or when no queue in its mask can give
the line an event, and the credit message that completes it reports the
lines not served. A burst therefore never waits, and a consumer whose credit
is spent cannot hold up the requests of others.

Throughput
----------

The selector, the crossbar and the ring writer each take one line a cycle,
which is the peak rate. The rate under load depends on how many events a line
carries. At one event a cycle, 500 lines a thousand cycles need at most two
events a line on average. Events spread over many consumers' queues, with
requests of several consumers waiting, keep the queues short, so most lines
carry one or two events. The interface page fixes the sustained workload
that the figure is measured with: uniform events over all queues, every
consumer's mask holding all queues, requests of 16 lines from each consumer
in turn, B responses out of order within 64 cycles and 3% of cycles with AW
or W not ready. Bursts must follow each other closely: in a cycle model of
that workload, one idle cycle between bursts costs about 60 lines a thousand
cycles.

Each cycle of W backpressure costs about one further cycle while the backlog
drains, so at 3% the block still delivers about nine lines in ten cycles of
demand. Every single-port macro has its access budget:

===================================  =====================  ===============================
Macro                                Reads                  Writes
===================================  =====================  ===============================
bank                                 up to one a line       one an accepted event
context, static fields               every cycle, software  software
context, tail and credit             software, BIST         one per changed consumer when
                                                            the port is free
line buffer                          one a backlogged beat  one a line
===================================  =====================  ===============================

Clocks, resets and modes
------------------------

``clk`` is the 1.0 GHz core clock. ``lite_clk`` is 500 MHz, generated outside
from ``clk`` with its rising edges on every other rising edge of ``clk``, and
enters on its own port so that the AXI4-Lite interface is timed at the
boundary against the clock it uses. The two are timed together as one
synchronous pair and their trees are balanced where they meet. ``dqp_lite``
holds only the AXI4-Lite channel registers; it hands each access to
``dqp_regs`` by a four-phase request and acknowledge, both registered, so
every path between the two clocks is a plain single-cycle path.
``dqp_regs`` also returns a busy flag, high from the take of an access to the
fall of its acknowledge. ``dqp_lite`` raises a request only while that flag
is low, so an access that a ``lite_rst_n`` pulse abandoned in ``dqp_regs``
(a context command that waits for its consumer or for the memory test)
finishes there with its acknowledge unanswered, and the next access waits
for it instead of taking its acknowledge.

The divider and tree of the parent bring ``lite_clk`` to its pin up to
50 ps before or after ``clk``, in every mode and at every corner. Every path
between the two clocks is timed with that offset added to the uncertainty,
in both directions: 80 ps for setup and 58 ps for hold.

Each domain has an active-low reset and a synchronizer of two chains of two
flip-flops. The first chain has asynchronous-reset flip-flops: the reset input
clears it at once, and it releases two edges after the input rises. The second
chain has no asynchronous reset and samples the first one. It drives every
other register, which resets synchronously because the kit's scan flip-flops
have no asynchronous reset. A reset assertion close to a clock edge therefore
can never leave part of a domain in reset and part out of it.

The handshake outputs of the domain are gated by the first chain's second
flip-flop and by both flip-flops of the second chain. They go low at once
when the reset input asserts and stay low until every stage is out of
reset, four edges after the input rises. A pulse that clears the first chain
therefore resets the whole domain even when it spans no clock edge: the
registers are reset at the third and fourth edges after it, and no handshake
is open before the fifth. The first flip-flop of the first chain feeds
nothing but the second, because it can go metastable when the reset is
released close to an edge. A pulse too short to clear both of them can
therefore leave the handshakes open until the next edge, after which the
domain is reset. The kit's minimum pulse width for their reset pin is 35 ps
to 81 ps at the slow corner, for reset slews of 5 ps to 80 ps, and the reset
input must meet it.

Every transfer is counted from the registers behind the handshake gates,
never through them, so no reset input reaches the data or enable of a
register except through a synchronizer. A transfer offered in the edges
between the assertion and the synchronous reset is taken whole or not at all,
and the reset then abandons it.

=========  ===========================  ===================  ===========================
Mode       Constraints                  Clocks               Held by case analysis
=========  ===========================  ===================  ===========================
func       ``constraints/func.sdc``     clk 1.0 ns,          test_mode 0, scan_en 0
                                        lite_clk 2.0 ns
mbist      ``constraints/mbist.sdc``    clk 1.0 ns,          test_mode 0, scan_en 0,
                                        lite_clk 2.0 ns      BIST select 1
shift      ``constraints/shift.sdc``    both 10 ns           test_mode 1, scan_en 1
=========  ===========================  ===================  ===========================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode, with 5%
on-chip variation on cells and nets, and 10% on the macros, whose only
timing view is typical. The functional mode times the BIST and bypass
multiplexers in place, because BIST also runs on the core clock.

Port budgets (external delay, from the mean clock arrival at the registers):

=============================  ==========  ==========
Interface                      Input       Output
=============================  ==========  ==========
enqueue, request               400 ps      400 ps
AXI4 AW and W                  550 ps      550 ps
AXI4 B                         500 ps      500 ps
credit                         450 ps      450 ps
AXI4-Lite                      1.0 ns      1.0 ns
scan and test (func, mbist)    500 ps      500 ps
every port (shift)             5.0 ns      5.0 ns
=============================  ==========  ==========

Ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

Clock gating is used throughout: each register group with an enable is
clocked through ``dqp_clock_gate``, whose test enable is
``test_mode | scan_en``.

The macros are clocked ahead of the registers that drive their inputs, so
their 50 ps input hold time needs few delay buffers and their read paths
gain that time. Their clock pins are taken off the net before clock tree
synthesis and given a tree of their own from the ``clk`` root, which leads
the register tree by about 70 ps at SS (at least 30 ps at FF after
routing). Hanging each macro on the register tree at a chosen depth was
tried first and left up to 15 of the 22 macros more than 10 ps off their
target.

Timing budget
~~~~~~~~~~~~~

At SS a cycle of 1,000 ps leaves about 820 ps for logic after the clock to
output (about 50 ps), setup (about 20 ps), 30 ps of uncertainty and the 5%
derate. That is 20 to 23 cell levels. Stage A and the stage B loop are the
paths that set the clock, which is why stage A is split and stage B loops only
through four candidates.

The bank read path, from the macro clock to the line register, takes the
macro access of 218 ps, 240 ps with the 10% derate, the scan bypass
multiplexer, the three levels of the 8-to-1 select and at most about 200 um of
wire, about 400 ps in all. With the macro clock about 70 ps early it has
several hundred picoseconds of slack when the floorplan keeps the crossbar
beside the banks, with the BIST and bypass multiplexers in place.

Memory test and scan
--------------------

``dqp_mbist`` runs March C- (10 operations a word) with a checkerboard and
then a solid background on all 22 macros at once, so that its last write
leaves every word at 0 (release 1.3; earlier releases ran the solid
background first). The controller broadcasts
address, operation and background; each wrapper compares its own read data
and keeps a sticky fail bit, so only a fail bit and a done bit a macro come
back. The 256-row macros set the time: 2 x 10 x 256 = 5,120 accesses plus a
few cycles between elements, about 5,200 cycles against the bound of 20,000.
Rows beyond a macro's depth are skipped, so the 32-row and 64-row macros see a
proper March sequence.

In scan mode (``test_mode`` 1) each macro's read data is replaced by its own
write data with its address, chip enable and write enable folded in by XOR,
so the logic on both sides of every macro, its address and control pins
included, is controllable and observable by scan.

Scan flip-flops are swapped in after the floorplan and stitched by location
after the first global placement into 16 chains whose lengths lie within 10%
of each other. A lockup latch separates the ``clk`` and ``lite_clk`` parts of
a chain. The reset synchronizers' first stages are left out of the chains.
``scan_en`` has a buffer tree.

Floorplan
---------

The core is a rectangle 1.6 times taller than wide. Its area is set so that
the synthesized cells with scan flip-flops plus the 14,620 um2 of macros fill
56% of it:

=========================  ==============  =======================
Macro                      Size (um)       Area (um2)
=========================  ==============  =======================
16 x ``fakeram_256x64``    16.72 x 42.00   11,235.8
2 x ``fakeram7_64x256``    33.25 x 46.80   3,112.2
4 x ``fakeram_32x46``      6.08 x 11.20    272.4
Total                                      14,620.4
=========================  ==============  =======================

With about 8,000 um2 of cells the core is (8,000 + 14,620) / 0.56 = 40,400
um2, about 159 um by 254 um. The outline is fixed at RTL freeze from the
synthesized cell area with scan flip-flops.

The RTL first frozen (commit 732d8a2, ``QUEUES`` = 48) synthesized to
60,085 cells, whose area with scan flip-flops is 8,811.0 um2 (run 005). The
outline follows from it, and the floorplan settings hold it fixed since:

=============================================  ===========================
Step                                           Value
=============================================  ===========================
Cells with scan flip-flops plus macros         8,811.0 + 14,620.4
                                               = 23,431.4 um2
Core area at 56%                               23,431.4 / 0.56
                                               = 41,841.8 um2
Core width, height = 1.6 x width               161.71 um, 258.74 um
Core on the placement grid                     161.730 x 258.660 um
                                               (41,833.1 um2)
Die, with a 2.16 um margin on each side        166.050 x 262.980 um
Die area                                       43,667.8 um2
=============================================  ===========================

The closure fixes changed the RTL twice more (closure rows D1, D2, D3 and
D5 in commit a74df6a; row D8 in commit 1be25b7), and the RTL is frozen again
at commit 1be25b7. It synthesizes to 60,796 cells, whose area with scan
flip-flops is 8,830.9 um2, 56.06% of the frozen core with the macros
(run 013).


==================  ==============================================================
Region              Contents
==================  ==============================================================
West strip          enqueue and request registers, queue state, selector; the four
                    context macros at its south end, pins facing east
Bank array          16 bank macros in four columns of four; columns face each
                    other in pairs across a logic channel of about 10 um, pins
                    inward (``MY`` west of a channel, ``R0`` east of it), the two
                    middle columns back to back; banks 0 to 3 on the west channel,
                    4 to 7 on the east; each wrapper fenced into the channel beside
                    its macro's pins
Crossbar band       a horizontal band between the second and third macro rows,
                    running east into the line register
East strip          line register, line queue, ring writer; the two line-buffer
                    macros north and south of the band, pins facing west; AW, W,
                    B and credit registers along the east edge
South strip         AXI4-Lite slave, register file, BIST controller, test logic,
                    clock and reset entry
==================  ==============================================================

Enqueue and request pins sit on the west edge, AXI4 and credit pins on the
east edge, and AXI4-Lite, scan, test, clock and reset pins on the south edge.
The bank read path sets the bank array's position; the selector drives only
about 200 address and control wires into the array and can sit further away.
Macros get halos. Only the channel mouths get soft blockages, so that the
placer keeps unrelated logic out of them while the channels hold the wrappers.

Power grid
~~~~~~~~~~

Rails run on M1 and M2, straps on M5 and M6 (M5 over the macros, joining their
M4 pins), and a mesh on M8 and M9 whose M9 straps are the block's power pins.
Signals route on M1 to M7; the router uses M2 to M7 and M1 only for pin
access, since M1 carries the cell pins and rails. Static IR drop is at most 3% of the 0.63 V supply
(18.9 mV) on each rail, taking 2 mW for each 256x64, 3 mW for each 64x256
and 0.5 mW for each 32x46 macro, 40 mW for the macros in all. Cells are LVT
and RVT, with SLVT at most 25% of the cells.

Engineering change 1 (release 1.1)
----------------------------------

Release 1.1 is release 1.0 with one functional change, made on the routed
layout of release 1.0 and not by a new layout. The RTL and layout scripts of
release 1.0 stay as they are, so that the build still makes its layout bit
for bit. The change stands as patches in ``eco/eco1`` (RTL and testbench),
which the build applies to a copy of the released source.

The change. The memory test clears every consumer's tail, credit and lines
in flight, as the core reset does. In release 1.0 a request that waited
through the test was taken at its end with the working credit from before
the test, and its burst read base, size and mask from the context memories,
which then hold the test's last pattern, so the block could write lines to
the pattern's address. In ``dqp_context`` the clear of the working registers
and the enable of their clock gates take ``bist.en`` beside the core reset,
and the write-back marks are held set while ``bist.en`` is high. The test owns
the dynamic context memory exactly while ``bist.en`` is high, so the
write-back of each cleared tail and credit reaches the memory after the test
has released it. A write-back issued during the test is lost, but its mark
stays set, and a context read right after the test writes that consumer's
registers back before it reads.

The layout change. The script ``flow/eco1.tcl`` finds the core reset's tree
by setting its synchronizer's output to each value in turn and keeping the
nets that follow it, then keeps the pins at the tree's edge whose every
endpoint is a working register or its clock gate (138 pins on 16 nets). Each
group of at most twelve of those pins on one net is moved behind a new AND
gate (a net low in reset) or OR gate (a net high in reset) whose second input
is the test's enable, taken from its register by a new buffer and, for the OR
gates, an inverter. Only the new cells are legalized, the rest locked; the
fill cells in their way are taken out and the gaps filled again; the touched
nets are routed again. No flip-flop is added, so the scan chains and their
table are those of release 1.0.

1.1 GHz grade (release 1.2)
---------------------------

The grade ``herbarium_dqp_1g1`` implements release 1.1's source, unchanged,
at a core clock of 909 ps and an AXI4-Lite clock of 1818 ps at SS, 0.63 V,
100 C, for the processor's faster part. It is a new layout in the same die,
pins and supplies, so that it takes release 1.1's place in the quadrant.
Its limits stand in ``signoff/herbarium_dqp_1g1.limits.toml``, and its
constraints in ``constraints/1g1``.

Budgets. The neighbours run at the same clock, so each port keeps the
share of the period that it has at 1.0 GHz, and the 50 ps offset between
``clk`` and ``lite_clk`` stays as it is:

=================================  =======  ============
Interface                          Share    At 909 ps
=================================  =======  ============
Enqueue and burst request          40%      363.6 ps
AXI4 write address and data        55%      500.0 ps
AXI4 write response                50%      454.5 ps
Credit                             45%      409.1 ps
AXI4-Lite (of 1818 ps)             50%      909.0 ps
Scan and test, func and mbist      50%      454.5 ps
=================================  =======  ============

Floorplan. The trial at 909 ps met timing in release 1.0's floorplan, so
the macros, fences, channels and blockages stay where the Floorplan section
puts them, and the pins are copied from release 1.1. The grade adds spare
cells for later metal-only changes.

Spare cells. A group holds one each of ``INVx2``, ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1`` and ``DFFHQNx1`` (RVT),
beside a ``TIELOx1`` that ties every input low, with the flop's clock on
``clk`` and every output open. The kit has no multiplexer cell, so
``AO22x1`` stands for one. The number of groups is 1% of the standard cells
after global placement divided by the eight gates of a group, 76 at the
grade's 61,048 cells. The groups go on a staggered square grid whose pitch
is narrowed by 3% at a time until at least that many points fall in rows
outside the macros' halos and the fences, and every region of a 4 x 6 grid
over the core that is at least a quarter free rows and has no point gets a
group in its longest free row. The grade has 84 groups on a 15.3 um pitch
and two more in the east half of the crossbar band, 86 in all.
The gates are kept from repair (dont_touch). The flops are not, because the
clock tree must reach them, and they stay off the scan chains, so that a
later change can use them without a new chain order.

Timing closure. Repair behind the clock tree keeps a setup margin of 20 ps,
in hold repair too, because detailed routing took up to 23 ps from the
global route's estimate in the trial (runs 020 and 021).

Engineering change 2 (release 1.3)
----------------------------------

Release 1.3 is release 1.2 with one functional change, made on the grade's
routed layout with its spare cells: every cell, fill included, keeps its
place, and only wiring on M1 to M4 changes. The change stands as patches in
``eco/eco2``, applied after ECO 1's to a copy of the released source.

The change. The memory test runs its checkerboard pass first and its solid
pass last, so that the last write of March C- (element 4, ``w0`` from the
top row down) leaves 0 in every word of every macro. Every static context
then has base 0, size 0 and an empty mask, and a request that waited through
the test ends its burst at once with all its lines unserved, whatever
credits it returned. In ``dqp_mbist`` the register ``checkerboard`` still
marks the second pass, and the broadcast takes its complement:
``bus.checkerboard = ~checkerboard`` in the ``MARCH`` state. The end of the
test follows the second pass as before, so the test's length, its pass and
fail per macro, the first line and the line rate stay as they are.

The layout change. In release 1.2's netlist the broadcast register
``u_mbist.bist[2]`` takes the AND of the ``MARCH`` decode (also the next
state of the chip-enable broadcast ``u_mbist.bist[14]``) and the inverted
output of the pass register. Its new next state is the decode ANDed with the
pass register's own ``QN``, which one spare ``AO22x1`` gives with its second
pair left on its tie cell. The script ``flow/eco2.tcl`` checks that
structure and stops if it is not found, takes the unused spare ``AO22x1``
nearest to the touched cells, and reconnects five nets: the decode and the
pass register's output gain the spare's inputs, the spare's output drives
the register, the old AND keeps its other load (the end-of-test decode) and
loses the register, and the spare group's tie net loses two inputs. No gate
is freed.

The router would move neighbours and clock trunks where new wires pass, so
``flow/eco2_route.tcl`` routes the five nets in a scratch session read from
the edited DEF, in which every other net's wiring is turned into special
wiring that the router takes as fixed. The nets are routed on M2 to M4 with
pin access on M1, and ``scripts/def_splice.py`` copies their new wiring into
the edited DEF. ``scripts/def_masks.py`` then counts the layers whose
wiring differs from release 1.2's DEF and fails if a cell moved, any layer
above M4 changed, or a net other than the five changed its pins or
attributes.

Leakage recovery (release 1.4)
------------------------------

Release 1.4 is release 1.3 with cells swapped to a higher-threshold flavour
of the same footprint on its routed database, every cell in its place and
every wire kept, to cut standard-cell leakage at SS (100 C, 0.63 V) by at
least half. ``flow/vt_recovery.tcl`` swaps by slack, from SLVT to LVT and
then from LVT to RVT, flops included, with the functional and memory-test
modes timed together. No swap may take a setup end at SS under 20 ps in the
flow's own timing, and hold keeps at least 0 at SS and FF. The clock-tree
cells, the lockup latch, the spare cells, the flops on the leaves of the
port budgets' reference registers and the cells on the inputs' early hold
paths are kept as they are. Before any swap, ``scripts/vt_footprint.py``
holds each master's LEF to its twins' (size, site, pins and obstructions),
and ``scripts/leakage.py`` measures the leakage before and after from the
kit's Liberty.

Limits and checks
-----------------

The specification's limits stand in ``signoff/herbarium_dqp.limits.toml``:
the kit, the cell ceiling of 100,000, the clocks and port budgets by mode, the
IR limit, the routing layers, the macros' power and four bench figures.

================================  =======================================
Figure                            Bound
================================  =======================================
``sustained_lines_per_kcycle``    at least 500
``sustained_events_per_kcycle``   at least 1,000
``first_line_cycles``             at most 8
``mbist_cycles``                  at most 20,000
================================  =======================================

The sign-off command judges function, logic, timing, layout and the decks. The
project's own scripts measure the rest: utilization, skew and insertion delay
at the macros, the SLVT share, scan chain lengths and the shift simulation
through every chain, the four-state reset simulation, pin sides and macro
orientation.
