Herbarium-DQP interface
=======================

Herbarium-DQP (``herbarium_dqp``) takes 16-byte events from producers into
``QUEUES`` queues and writes them, packed up to four to a 64-byte line, into
the rings in memory of 32 consumers. This page gives what you see at the
ports and in the registers, fully enough to verify the block from. The sizes
below are for ``QUEUES`` of 48, the value set after trial synthesis. Every
rule holds for any value from 48 to 96.

Sizes
-----

=========================  =========================================================
Item                       Value
=========================  =========================================================
Queues                     ``QUEUES`` (parameter, 48)
Queue depth ``DEPTH``      2,048 / ``QUEUES`` rounded down to a multiple of 8 (40)
Consumers                  32
Priority levels            8, level 7 highest
Events in a line           1 to 4
Outstanding lines          64 (AXI IDs 0 to 63)
Lines in a burst request   1 to 16
=========================  =========================================================

Event ``i`` of queue ``q`` is the ``i``-th event that the queue accepted
since the last core reset or memory test, counted modulo ``DEPTH``. It is
held in bank ``i mod 8``, so the bank of every event is known at the ports.

Ports
-----

Every port is registered at the boundary, and every ``ready`` and ``valid``
output comes from a flip-flop gated only by its domain's reset. No path runs
from an input port to an output port.

==================  =====  =====  ==========  ================================================
Port                Dir    Width  Clock       Use
==================  =====  =====  ==========  ================================================
``clk``             in     1                  core clock, 1.0 GHz
``rst_n``           in     1      async       core reset, active low
``lite_clk``        in     1                  AXI4-Lite clock, 500 MHz, rising edges on every
                                              other rising edge of ``clk``
``lite_rst_n``      in     1      async       AXI4-Lite reset, active low
``enq_valid``       in     1      ``clk``     event offered
``enq_ready``       out    1      ``clk``     event accepted at this edge when valid
``enq_queue``       in     7      ``clk``     queue number
``enq_data``        in     128    ``clk``     event
``req_valid``       in     1      ``clk``     burst request offered
``req_ready``       out    1      ``clk``
``req_data``        in     32     ``clk``     burst request, layout below
``axi_awvalid``     out    1      ``clk``     AXI4 write address
``axi_awready``     in     1      ``clk``
``axi_awid``        out    6      ``clk``     line-buffer slot of the line
``axi_awaddr``      out    48     ``clk``     byte address, 64-byte aligned
``axi_wvalid``      out    1      ``clk``     AXI4 write data, one beat a line
``axi_wready``      in     1      ``clk``
``axi_wdata``       out    512    ``clk``     the line
``axi_wstrb``       out    64     ``clk``     16 strobes set for each event slot in use
``axi_bvalid``      in     1      ``clk``     AXI4 write response
``axi_bready``      out    1      ``clk``     high whenever the core is out of reset
``axi_bid``         in     6      ``clk``
``axi_bresp``       in     2      ``clk``
``crd_valid``       out    1      ``clk``     credit message
``crd_ready``       in     1      ``clk``
``crd_data``        out    64     ``clk``     credit message, layout below
``lite_awvalid``    in     1      lite_clk    AXI4-Lite write address
``lite_awready``    out    1      lite_clk
``lite_awaddr``     in     12     lite_clk
``lite_wvalid``     in     1      lite_clk    AXI4-Lite write data
``lite_wready``     out    1      lite_clk
``lite_wdata``      in     32     lite_clk
``lite_wstrb``      in     4      lite_clk
``lite_bvalid``     out    1      lite_clk    AXI4-Lite write response
``lite_bready``     in     1      lite_clk
``lite_bresp``      out    2      lite_clk
``lite_arvalid``    in     1      lite_clk    AXI4-Lite read address
``lite_arready``    out    1      lite_clk
``lite_araddr``     in     12     lite_clk
``lite_rvalid``     out    1      lite_clk    AXI4-Lite read data
``lite_rready``     in     1      lite_clk
``lite_rdata``      out    32     lite_clk
``lite_rresp``      out    2      lite_clk
``test_mode``       in     1      static      1 in scan test
``scan_en``         in     1      ``clk``     scan shift enable
``scan_in``         in     16     ``clk``     scan chain inputs
``scan_out``        out    16     ``clk``     scan chain outputs, held low before scan insertion
==================  =====  =====  ==========  ================================================

The AXI4 write channel uses a single beat of 64 bytes for every line, so the
fixed fields are not ports. The fabric must take them as AWLEN 0, AWSIZE 6
(64 bytes), AWBURST INCR and WLAST 1. ``test_mode`` and ``scan_en`` are held
low in functional operation.

Valid/ready transfers follow the AXI4 rules: a transfer happens at a rising
edge where both are high, and a ``valid`` once raised stays high with stable
data until its transfer. AW and W of a line are offered at the same edge when
neither channel is held. While one channel is held, the other can run one
line ahead of it. AW and W of a line complete independently, in either order.

Enqueue
-------

An event offered on ``enq_queue`` and ``enq_data`` is accepted in order of
arrival. Its outcome depends on the queue number and on the queue's fill:

==========================================  ===============================================
Case                                        Outcome
==========================================  ===============================================
``enq_queue`` below ``QUEUES``, room        accepted, appended to the queue
``enq_queue`` below ``QUEUES``, queue full  the event and at most one event behind it
                                            are accepted and wait, then ``enq_ready``
                                            stays low until an event of that queue has
                                            been read out
``enq_queue`` of ``QUEUES`` or above        accepted and dropped; ``DROP_COUNT`` counts it
During the memory test or a core reset      ``enq_ready`` low
Memory-test start taken, for two cycles     ``enq_ready`` low; then low for the test,
                                            or open again if the start was dropped
==========================================  ===============================================

An event can be delivered from the second cycle after it was accepted. The
enqueue port never stalls for a bank conflict with the reads of a line.

Burst request
-------------

==========  =========================================================
Bits        Field
==========  =========================================================
4:0         consumer
8:5         lines wanted minus one (0 to 15 for 1 to 16 lines)
15:9        reserved, write zero
31:16       ring credits returned (free ring slots, 0 to 65,535)
==========  =========================================================

On acceptance the returned credits are added to the consumer's credit,
saturating at 65,535. Requests are served in order of acceptance, one burst at
a time. A burst ends when it has issued the lines wanted, or early, when it
is about to issue a line and finds either of these:

- its consumer has no credit left (credit not above the lines in flight), or
- no queue in the consumer's mask holds an event that the line could take,
  judged on queue state up to two cycles old (see Lines).

The lines not issued are reported in a credit message (below). A burst for a
consumer whose mask is empty therefore ends at once with all its lines
unserved. An early end never waits for events or credit, so a request never
holds up the requests behind it. ``req_ready`` is low during a core reset,
during the memory test, and while the request registers are full.

Lines
-----

A line holds the events that the selector picked for one consumer, in slots
0 upwards in the order they were picked. Slot ``k`` is ``axi_wdata[128k+127:128k]``
and its strobes are ``axi_wstrb[16k+15:16k]``. Slots beyond the last event
are zero, with their strobes low. Every line has at least one event, and no
two events of a line come from one bank.

The selector picks for a line as follows. The candidates are the queues in the
consumer's mask that hold events, taken by level, highest first, and within a
level in round-robin order; at most four queues are candidates at once. In
candidate order, each queue gives its events from its head, in queue order,
into the free slots, and stops at its first event whose bank is already used
by the line or is written by an enqueue at the edge of the line's read. A
queue whose head event's bank is taken gives nothing to this line.

The round-robin order within a level is not fixed by this page: a testbench
must not depend on which of two queues of one level is served first. It may
depend on the following, which always hold:

- events of one queue reach consumers in the order they were accepted, each
  exactly once;
- an event goes only to a consumer whose mask holds its queue at the time of
  the burst;
- a line is never empty.

The selector decides on queue state up to two cycles old, corrected for the
events taken and added since, so level order is checked only where a
consumer's queues are filled before its request. A queue that a line
empties can stay a candidate that gives nothing for up to three more lines
of the same burst. The next burst's candidates are chosen on queue state
that does not yet show the current burst's last three lines, so a queue that
one of those lines empties can also be a candidate of the next burst, for
its first four lines, when that burst's consumer's mask holds it. A queue can
therefore hold a candidate's place without events for up to six more lines
of the block: two more of its burst and four of the next. Each cycle in
which a context command uses the static context memories can add one line to
these bounds, and each write of a level register up to four, since it
drops the selector's passes in flight. The queue that takes the emptied
queue's place among the best four joins the candidates that much later. A
burst ends for want of events only in the cycle after the load of a
selection that found no further queue.

The address of a line is ``base + 64 * (issue_tail mod 2^size)``, taken
modulo 2^48, where ``issue_tail`` is the consumer's tail plus its lines in
flight at issue. Lines take the 64 line-buffer slots in issue order, round
the ring, and a line's AXI ID is its slot. A core reset restarts the order at
slot 0. The memory test leaves it where it was.

First-line latency
------------------

With the block idle and the consumer's context written, the first line of a
burst raises ``axi_awvalid`` at the seventh edge after the edge at which the
request was accepted, so the fabric first samples it high at the eighth. The
bound is eight. The testbench counts the edges from the acceptance edge to
the edge that raises ``axi_awvalid`` for that line (one less than the edge at
which it is first sampled high) and reports the largest count of a run as
``first_line_cycles``.

The bound holds without contention. An enqueue wins its bank, so one that
writes the bank of the line's event at the edge of the line's read delays
the line by a cycle or more, and the testbench does not measure a first line
while events are being accepted.

Write responses and retirement
------------------------------

============================================  ============================================
Case                                          Outcome
============================================  ============================================
B with an outstanding ID, ``bresp`` OKAY      line acknowledged
B with an outstanding ID, other ``bresp``     line acknowledged, the consumer's bit in
                                              ``ERROR`` set, error flag in its credit message
B with an ID that is not outstanding          dropped, ``BID_DROP_COUNT`` counts it
============================================  ============================================

A line's ID is outstanding from the edge after both its AW and its W have
transferred until its B arrives. A B for a free slot, for a line already
acknowledged, or for a line whose AW or W has not yet transferred is
therefore dropped and counted, and never retires a line.

Lines retire in issue order. A line retires once its own B response has
arrived and every line issued before it has retired, whatever order the
B responses came in. Retirement advances the consumer's tail by one and takes
one from its credit and from its lines in flight. A consumer's tail therefore
never passes a line that has not been acknowledged. A slot is free for a new
line from the cycle after its line retires. One slow B response also delays
the retirement of other consumers' later lines.

Credit messages
---------------

A run of retiring lines of one consumer, at most eight, becomes one credit
message. A run also ends before a line whose burst would take the message's
lines not served above 63. Within these two limits, how retiring lines are
grouped into messages is free, and a testbench must not depend on it. A burst
that ends without issuing any line sends a message of its own with no line
retired.

==========  ================================================================
Bits        Field
==========  ================================================================
4:0         consumer
5           error: a line retired by this message had a B response other
            than OKAY
9:6         lines retired, 0 to 8
15:10       lines not served by the bursts that this message completes
31:16       consumer's tail after this message (for a message that retires no
            line, the tail after the messages sent ahead of it)
47:32       events in each retired line, minus one, two bits a line: the
            first retired line in bits 33:32, the next in 35:34 and so on;
            zero beyond the lines retired
51:48       bursts completed by this message, 0 to 8
63:52       zero
==========  ================================================================

A burst completes with the message that retires its last issued line, or
with its own message if it issued none. The lines retired plus the lines not
served, summed over all messages of a consumer, equal the lines that its
requests asked for. A consumer finds its events by reading each retired line
at its old tail and taking the count of events from bits 47:32.

A message for a burst that issued no line can leave before or after the
messages that retire earlier lines of the same consumer; the order between
them is free. Messages that retire lines leave in issue order.

While ``crd_ready`` is low, two more messages can still be formed behind the
one that waits, one in the skid entry of the credit output and one in the run
being gathered, and their lines retire. Retirement then stops, and once all
64 slots are held new lines stop too. Up to 88 lines (24 in the three
messages and 64 in the slots) can therefore be issued that no transferred
message covers yet.

A message of a burst that issued no line passes through a register of its
own. It waits there only while the credit output already holds two messages,
or while a message of retiring lines takes the room in the same cycle. While
it waits, no new line is issued, and no later message of its consumer leaves
ahead of it. A further burst that ends with no line waits until the register
is free, and the bursts behind it wait too.

Context
-------

Each consumer has a context. The static fields are held in three context
memories, which the selector reads in every cycle of a burst. A context
command takes them ahead of the selector, which then skips that cycle's
read. The tail, credit and lines in flight are working registers.

==========  ======  =====================================================
Field       Bits    Meaning
==========  ======  =====================================================
base        47:12   ring base address, 4 KiB aligned
size        4       log2 of the ring size in lines (1 to 32,768 lines)
mask        QUEUES  one bit a queue, set to let the consumer take it
tail        16      lines retired since the tail was written, modulo 2^16
credit      16      free ring slots granted and not yet used by a retired line
==========  ======  =====================================================

A burst may issue a line while the consumer's credit exceeds its lines in
flight.

Software writes a context through the registers ``CTX_*`` and the command
``CTX_CMD``. A context write waits, with its AXI4-Lite response held back,
while the consumer has a request waiting, a burst running or lines in flight.
Every later AXI4-Lite access, read or write, waits behind it, so stop the
consumer's requests before you write its context. A context read returns the
static fields and the current tail and credit. After power-on, after a core
reset and after the memory test, software must write each consumer's whole
context before it sends that consumer a request.

A core reset and the memory test both clear every consumer's tail, credit
and lines in flight to 0, and the cleared tail and credit are written to the
context memory before any context read can return them. The memory test also
leaves every static field at 0, because its last write puts 0 in every word
of every macro. After the test each consumer's base, size and mask read 0, so
its mask is empty and a burst for it ends at once with all its lines
unserved, whatever credits its request returns. No line leaves for a
consumer between the end of a memory test and the next write of its context.

A core reset leaves the static fields as they are. A memory test that a core
reset cuts short leaves a part of its pattern in them, which can select
queues, so after such a test every context must be written before any
request.

Release 1.0 cleared the working registers on a core reset only, and kept
them through the memory test. Releases 1.1 and 1.2 left the test's last
checkerboard pattern in the static fields, so a request that returned
credits could issue lines after a test to the base, size and mask of that
pattern. Release 1.3 ends the test on the solid background.

Registers
---------

The registers are 32 bits wide at 4-byte aligned addresses. Reads of an
address not listed or of the write-only ``BIST_CTRL``, and writes to a
read-only or unlisted address, return SLVERR and change nothing. All other
accesses return OKAY. Byte strobes are ignored, so every write writes the
whole register. Bits outside a register's fields read 0, and writes to them
are ignored.

===========  ==================  ======  ============================================
Address      Name                Access  Fields
===========  ==================  ======  ============================================
0x000        ``ID``              RO      31:16 0x4451, 15:8 ``DEPTH``, 7:0 ``QUEUES``
0x004        ``STATUS``          RO      0 idle, 1 memory test running,
                                         2 memory test done, 3 memory test failed
0x008        ``DROP_COUNT``      RW      events dropped for their queue number;
                                         a write clears it
0x00C        ``BID_DROP_COUNT``  RW      B responses with an ID not outstanding;
                                         a write clears it
0x010        ``ERROR``           RW1C    bit ``c``: consumer ``c`` had a B response
                                         other than OKAY
0x014        ``BIST_CTRL``       WO      0 start the memory test
0x018        ``BIST_FAIL``       RO      21:0 fail, one bit a macro
0x01C        ``BIST_DONE``       RO      21:0 done, one bit a macro
0x020        ``CTX_CMD``         RW      4:0 consumer, 8 write the context,
                                         9 read the context
0x024        ``CTX_BASE_LO``     RW      31:12 base bits 31:12
0x028        ``CTX_BASE_HI``     RW      15:0 base bits 47:32
0x02C        ``CTX_SIZE``        RW      3:0 size
0x030        ``CTX_TAIL``        RW      15:0 tail
0x034        ``CTX_CREDIT``      RW      15:0 credit
0x040        ``CTX_MASK0``       RW      mask bits 31:0
0x044        ``CTX_MASK1``       RW      mask bits 63:32
0x048        ``CTX_MASK2``       RW      mask bits 95:64
0x080+4w     ``LEVEL[w]``        RW      queue ``8w+k`` has its level in bits 4k+2:4k,
                                         for ``w`` below ``ceil(QUEUES/8)``
0x200+4q     ``QCOUNT[q]``       RO      6:0 events held by queue ``q``
===========  ==================  ======  ============================================

``STATUS`` bit 0 (idle) is set when no request is waiting, no burst is
running, no line is in flight, no credit message waits for ``crd_ready`` and
the memory test is not running. Queues may still hold events. Mask bits of
queues at ``QUEUES`` and above read as zero and are ignored.

A write of ``CTX_CMD`` with bit 8 set copies the staging registers
``CTX_BASE_LO`` to ``CTX_MASK2`` into the consumer's context, and its
response returns once the context is written. A write with bit 9 set loads
the staging registers from the context. With both bits set, the write is
done first. A read of ``CTX_CMD`` returns the bits 9, 8 and 4:0 last
written. The staging registers are only read and written by software
otherwise.

Priority levels reset to 0.

Memory test
-----------

A write of 1 to ``BIST_CTRL`` bit 0 asks for the memory test if ``STATUS``
shows the block idle and no test running; otherwise it is ignored. At the
``clk`` edge at which the core takes that write, ``enq_ready`` and
``req_ready`` go low. One edge later the test starts only if the block is
still idle and no request or event was accepted in between; otherwise the
start is dropped, ``STATUS`` never shows the test running, and both ports
open again at the next edge. Software that wants the test must stop both
sources first. A read of ``STATUS`` right after the write's response shows
bit 1 set if the test started; a dropped start leaves bit 2 and
``BIST_DONE`` as an earlier test left them. The test runs March C- over all
22 macros at once, first with a checkerboard and then with a solid
background, in about 5,200 cycles, and must end within 20,000. While it runs, ``enq_ready`` and ``req_ready`` are low and context
accesses wait. At its end
``STATUS`` shows done, ``BIST_DONE`` has all 22 bits set and ``BIST_FAIL``
has a bit set for each macro that read a wrong value. The queues are then
empty, every word of every macro is 0, so every consumer's context reads 0 in
all its fields (see Context), and every context must be written again.

A request that is offered during the test waits with ``req_valid`` high and
is taken when ``req_ready`` rises after the test. Its returned credits are
added to a credit of 0, and since the consumer's mask is empty, its burst
ends at once with all its lines unserved, and its credit message reports
them. A context read after such a request shows base, size, mask and tail 0
and the credit that the request returned.

===========  ============================================
Bits         Macros
===========  ============================================
2b, 2b+1     bank ``b`` (0 to 7), low and high 64 bits
16 to 19     context macros 0 to 3
20, 21       line buffer, low and high 256 bits
===========  ============================================

The testbench reports the cycles from the edge at which the start write
reaches the core to the first edge at which ``STATUS`` shows done, as
``mbist_cycles``, measured by polling ``STATUS``.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The handshake outputs of a domain go low from the instant its
reset input asserts, so no transfer completes on the port while the logic
behind it is in reset. The registers behind them are reset synchronously, two
or three edges later, and leave reset a few cycles after the reset input is
released. Inside, transfers are counted from registers only, so a transfer
whose ``valid`` is still high in the edges between the assertion and the
synchronous reset is taken whole or not at all, never in part.

``rst_n`` alone
   Clears the queues, the pipeline, the slot table, every consumer's working
   registers (tail, credit and lines in flight become 0, as after the memory
   test), ``ERROR``, the
   counters, the priority levels and the memory-test state. The context
   memories keep their contents. Because ``rst_n`` is also the reset of the
   AXI4 write link and of the credit link, the fabric port and the credit
   receiver must be reset with it: no B response for a line issued before the
   reset may arrive after it. AXI4-Lite accesses that reach the core while
   it is in reset wait, and complete once it leaves reset. An access that
   the core took in the last cycles before the reset and whose response had
   not reached the AXI4-Lite side is carried out again after the reset: a
   write of ``BIST_CTRL`` then starts the memory test after the reset, and a
   write whose response was already given may be undone by the reset. The staging
   registers ``CTX_BASE_LO`` to ``CTX_MASK2`` and the value that ``CTX_CMD``
   reads back have no reset and keep what software last wrote. A context
   command that was waiting when the reset asserted is carried out after the
   reset with those staged values. After power-on they are undefined until
   written.

``lite_rst_n`` alone
   Resets only the AXI4-Lite channel registers. The transaction in progress
   is abandoned without a response. A write whose address and data were both
   accepted before the reset, or were still offered in the two edges after
   its assertion, may or may not take effect, whole; the order is free, and
   software must write it again. No other write takes effect. A context
   command that is waiting for its consumer or for the memory test is still
   carried out, and the first transfer after the reset waits until it has
   finished. Traffic, queues and configuration are left as they are.

Power-on
   Asserts both.

After either reset, the first transfer offered in the first cycle after the
reset input is released waits until ``ready`` rises and then completes
normally. This holds for a pulse of any width that clears the synchronizer's
first flip-flops, also one that spans no clock edge.
The domain's handshakes stay low from the assertion until the fourth edge
after the release, and its registers are reset before they open.

Where requests meet
-------------------

========================================  =============================================
Meeting                                   Outcome
========================================  =============================================
Enqueue into the bank that a line reads   The enqueue writes; the line does not take
at the same edge                          an event from that bank
Enqueue into a queue whose head leaves    both take effect; a full queue accepts again
in the same cycle                         at most three cycles after the line that took
                                          its event was selected
Two bursts of consumers sharing a queue   each event goes to exactly one of them, in
                                          queue order
B responses in any order                  retirement in issue order
Context write while the consumer is busy  the write waits until the consumer is idle,
                                          and every later AXI4-Lite access waits
                                          behind it
Context read during a write-back          the read returns the current tail and credit
Memory test start while not idle          ignored
Memory test start with a request or an    the start is dropped; both ports reopen
event accepted at the edge that takes it  two edges after the edge that takes
                                          the start
Request offered during the memory test    taken after the test, with the consumer's
                                          credit cleared to 0 and its mask empty:
                                          the burst ends at once, all its lines
                                          unserved
Core reset during the memory test         the test ends at once; STATUS shows
                                          neither running nor done, and the static
                                          contexts keep a part of the test's pattern
A register write and a core event on one  the core event first (a counter increment
counter in one cycle                      or an error bit set is not lost)
========================================  =============================================

Sustained workload
------------------

The line-rate figures are measured with this workload. It models a pool of
consumers that share all queues, each asking for long bursts, so that the
selector always has a burst to serve and events leave about as soon as they
arrive. A line then carries one or two events, which is what a rate of 500
lines a thousand cycles at one event a cycle requires.

- Queue ``q`` has level ``q mod 8``.
- Every consumer's mask holds all queues. Consumer ``c`` has a ring of 256
  lines at ``0x1_0000_0000 + c * 0x4000``, tail 0 and credit 256.
- The event source offers an event in every cycle, to a queue drawn uniformly
  from 0 to ``QUEUES``-1, with a unique tag as data.
- The request source offers a request in every cycle, consumers in turn,
  each for 16 lines and returning the lines retired for that consumer since
  its previous request.
- Each line gets its B response 1 to 64 cycles after both AW and W have been
  accepted, so responses return out of order, all OKAY.
- ``axi_awready`` and ``axi_wready`` are each low in 3% of cycles, at random;
  ``crd_ready`` is always high.
- The window runs from cycle 2,000 to cycle 12,000 after the first request.
  Lines are counted at AW transfers and events at enqueue transfers.

The figures are ``sustained_lines_per_kcycle`` (at least 500) and
``sustained_events_per_kcycle`` (at least 1,000, so every offered event is
accepted).

A cycle model of an ideal selector under this workload
(``model/workload_rate.py``, run by ``make model``) (one line a cycle,
two idle cycles between bursts, a cycle lost for every burst that ends on an
empty line, and 6% of cycles lost to W and AW backpressure) gives about 840
lines a thousand cycles. With masks of 16 queues shared by eight consumers
and requests of one and two lines, the same model gives 390 to 630 lines, so
the figure depends as much on the workload as on the design.
