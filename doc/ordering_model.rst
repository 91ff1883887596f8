Ring writer ordering model
==========================

The ring writer gives every line the next line-buffer slot in issue order,
sends its AW and W, collects B responses in any order and retires lines in
issue order, one credit message for each run of one consumer's lines. The
slot number is the AXI ID, so a slot is reused as soon as its line retires.
This ordering protocol is checked in two Murphi models before the ring
writer's RTL is written. The message model treats every transfer as an atomic
event in any interleaving. The pipeline model steps the ring writer one clock
edge at a time with its tables, queues and stalls.

Both models are at the smallest size at which requests collide: two
consumers, three slots and bursts of one or two lines.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. Run
``model/run.sh`` from the repository. It generates each verifier into
``build/model``, compiles it with ``-O2 -mcx16``, runs it on four threads
with a limit of 300 seconds, and prints one ``PASS`` or ``FAIL`` line a run
and a closing count. With ``--faults`` it also runs every seeded fault below
and passes only if each one is caught with its expected error. The script
fails if rumur is missing, a build fails, a verifier reports an error or
times out, or its summary cannot be read. ``MODEL_THREADS`` and
``MODEL_TIME_LIMIT`` override the thread count and the limit.

Each model is run twice. The safety run allows a core reset and a B response
with an unknown ID at any point and checks every invariant and assertion.
The progress run leaves both out and checks that rest (no burst, no line, no
message and no transfer pending anywhere) can be reached from every state.
A reset reaches rest from anywhere, so with resets allowed that check would
prove nothing.

Message model
-------------

``model/ring_order_messages.m`` holds the burst engine, the slot table with
its allocation, AW, W and retirement pointers, the credit output register,
the fabric and the credit receiver. In any interleaving, the burst engine
issues lines or ends a burst early, AW and W each go out in issue order
independently of each other, the fabric returns the B of any line whose AW
and W it has taken, with OKAY or an error response, and retirement takes a
run of one to three acknowledged lines of one consumer at the retirement
pointer. A burst that issues no line sends its own message. The credit
receiver can stall at any point. A core reset clears the ring writer, the
fabric port and the credit receiver together.

The model decides whether a line ends its burst early together with the
line. The pipeline model checks that the end of a burst reaches the line's
slot-table entry before the line can retire, which is what makes this
abstraction sound.

Pipeline model
--------------

``model/ring_writer_pipeline.m`` has one rule for a rising edge of ``clk``.
Its parameters are the inputs sampled at that edge: ``axi_awready``,
``axi_wready``, ``crd_ready``, whether stage B finds events and credit for a
line, and a B response (an ID the fabric holds, an unknown ID, or none). A
burst request is taken between edges. The model holds these registers and
tables:

=========================  =====================================================
Item                       Contents
=========================  =====================================================
Burst engine               consumer, lines left, whether a line was issued
Stage B register           the line whose banks are read at the next edge
Bank read                  the line whose read data enters the line queue
Line queue                 3 entries, the head is the line register
Early-end mark             a burst that issued lines ended at this edge
Slot table                 3 entries: consumer, last line of burst, AW done,
                           W done, B arrived
Pointers                   allocation, retirement, AW, W
AW queue                   2 entries
W register                 the beat offered on W
Line-buffer read data      the backlogged beat read at the last edge
B register                 ID, outstanding at capture
Run message                the consumer of the open run
Empty-burst message        one entry
Credit output register     ``crd_valid``
=========================  =====================================================

Properties
----------

==================================================  =============  ==============
Property                                            Message model  Pipeline model
==================================================  =============  ==============
A tail never passes an unacknowledged line          yes            yes
Every line retires exactly once, in issue order     yes            yes
Credit messages of a consumer in issue order, and   yes            yes (summed
retired plus unserved lines equal lines requested                  per line)
Slot reuse never lets an old B retire a new line    yes            yes
A B with an unknown ID changes nothing              yes            yes
Unserved lines fit the message field                yes            no
No deadlock (rest reachable from every state)       yes            yes
W beats leave in issue order                                       yes
AW and W of each line sent exactly once                            yes
At most one beat waits in the line buffer, it is                   yes
read at every edge and taken as soon as W is free
No line lost while stalled                                         yes
The line buffer is never read and written at once                  yes
==================================================  =============  ==============

A transfer that its receiver does not expect is an error in both models: an
AW with an ID that the fabric still holds, a second W for one line, a W out
of issue order, a B that the slot table does not hold as outstanding although
the fabric sent it, and a credit message that reports more lines or bursts
than were requested.

Ring writer rules
-----------------

These are the rules that the models check and the RTL must follow.

An AXI ID is outstanding from the edge after both its AW and its W have
transferred until its B arrives. A B with any other ID is dropped and counted
in ``BID_DROP_COUNT``, including a B for a free slot, for a line already
acknowledged, and for a line whose AW or W is still waiting. The check is
made against the slot table as it stood at the edge that captured the B,
because a B that arrives in the same cycle as its line's W handshake breaks
the AXI4 rules and must not count. The simplest form registers the
outstanding bit of the ID together with the B.

Lines retire one a cycle from the retirement pointer. A retiring line joins
the open run message if it has the same consumer and the run is below eight
lines, otherwise the run is closed and handed to the credit output register.
A run is also closed as soon as the next slot has no B yet, so a run never
waits for a response. The credit output register loads when it is empty or
when ``crd_ready`` takes its message at the same edge. Retirement messages
go first, and a burst that ends without a line waits in a one-entry register
for the credit port. A second such burst holds up the burst engine until the
first has left.

A run is also closed before a line whose burst would push the lines not
served past 63, the largest value of bits 15:10 of the credit message. One
message can complete up to eight bursts, each with up to 15 lines not
served, so without this cut the field overflows.

A slot freed by retirement can take a new line from the next edge.

Stage B registers a line only if the line queue can hold it together with
every line already between stage B and the queue, counted from registered
state alone:

   queue count − (1 if the head issues at this edge) + stage B valid +
   bank read valid + 1 ≤ 3

A line in the stage B register is always read at the next edge and enters
the line queue at the edge after. The read cannot be held back, because the
queue rows of its events can be written again from the edge after the read.
Three queue entries (the line register and two more) keep one line a cycle
at peak.

The head of the line queue issues when its slot is free, no W beat is
backlogged and the AW queue has fewer than two entries. All of these are
registered, so the issue decision does not depend on ``axi_awready``, and
the AW queue of two entries keeps one AW a cycle. At issue the line takes
its slot, is written into the line buffer and pushes its AW. Its beat goes
straight into the W register if the W register is empty or transfers at this
edge. Otherwise the beat is backlogged.

While a beat is backlogged, no line issues and the line buffer reads that
beat at every edge, whether ``axi_wready`` is high or not. The read data is
taken into the W register at the next edge if the register is free, and
dropped otherwise. At most one beat is therefore backlogged, the read address
is registered state (the slot after the W register's beat), and the backlog
clears within two edges of ``axi_wready`` rising. A W stall of one cycle
costs one further cycle, and a longer stall none.

A burst that issues lines and then ends early (no events or no credit)
decides this in stage B. The decision is registered and applied at the next
edge to the burst's youngest line, wherever it is: the bank read stage, the
tail of the line queue or the slot-table entry just allocated. That line
never retires before then, because a line retires at the earliest four edges
after its issue.

AW and W of one line are offered at the same edge only when neither channel
is backed up. An older AW in the AW queue delays the AW, and a backlogged
beat delays the W. Each channel keeps issue order.

What the models leave out
-------------------------

- The credit and lines-in-flight counters. Stage B's finding that a burst has
  no credit is a free choice, like finding no events.
- Ring addresses, tail values and event counts in the credit message.
- ``BID_DROP_COUNT`` and ``ERROR``. Error responses are in the message model
  only.
- The request register ahead of the burst engine (one burst at a time), and
  stage A latency.
- The eight-line run limit, which three slots never reach (the message model
  cuts runs at three lines, the pipeline model at none).
- The unserved-field cut in the pipeline model, which counts the unserved
  lines of a burst when it ends.
- Line data. A beat is identified by its slot, and a read of a slot that is
  not allocated, or whose beat has left, is an error.
- The AXI4-Lite side and a reset of ``lite_rst_n``.

Results
-------

``model/run.sh --faults`` on four threads of a shared machine:

========================  ========  =========  ===========  ========
Model                     Run       States     Rules fired  Time (s)
========================  ========  =========  ===========  ========
``ring_order_messages``   safety    1,903,434    9,537,324        10
``ring_order_messages``   progress  1,903,434    7,633,893        21
``ring_writer_pipeline``  safety    2,625,798   40,041,168        72
``ring_writer_pipeline``  progress  1,573,473   15,401,241       133
========================  ========  =========  ===========  ========

No run found an error, and every liveness check was proved. The whole script,
with the eight seeded faults, took 4 minutes 37 seconds.

Seeded faults
-------------

Each fault is switched on by the model's ``FAULT`` constant and must be
caught. The trace is the verifier's counterexample, and the testbench case
reproduces it at full size.

=====  ===============================  ====================================  =========================================
Fault  Change                           Counterexample                        Testbench case
=====  ===============================  ====================================  =========================================
M1     Fabric port not reset with       One line to slot 0, AW and W taken,   Assert ``rst_n`` between the AW and the
       ``rst_n``                        core reset, then the fabric returns   W of a line, with the fabric model reset
                                        the old B for slot 0                  by it: no B of that line may arrive
M2     ID outstanding from allocation   One line to slot 0, AW and W held     Hold both ready inputs low after
                                        back, a B with ID 0 arrives and       ``axi_awvalid``, send a B with that ID,
                                        acknowledges the unwritten line       expect it counted and no message, then
                                                                              release and expect one retirement
M3     No cut on the unserved field     Three two-line bursts of one          Sixteen-line requests of one consumer
                                        consumer each end after one line,     with one event each, B responses held
                                        their B responses arrive, and one     then released together: bits 15:10
                                        message would report three unserved   never above 63, sums add up
                                        lines
M4     Retirement out of order          Two lines of one consumer, the B of   Return B responses in reverse issue
                                        the second arrives first and it       order
                                        retires first
P1     Stage B stall counts only the    Four bursts (six lines) with          Hold ``axi_awready`` low for 20 cycles
       line queue                       ``axi_awready`` low: two lines        during a sixteen-line burst: every line
                                        issue and fill the AW queue, three    reaches AW exactly once afterwards
                                        fill the line queue, the sixth is
                                        read and lost at edge 8
P2     Backlog read only while the W    A two-line burst with ``axi_wready``  Hold ``axi_wready`` low for two or more
       register is empty                low: the second beat is backlogged    cycles with a beat backlogged, then high:
                                        and not read although the port is     W beats on consecutive cycles and the
                                        free                                  next line's W straight from the line
                                                                              register
P3     B checked one cycle after        AW and W of slot 0 transfer at edge   Drive a stray B with the ID of a line in
       capture                          5 together with a stray B for ID 0,   the cycle of its W handshake: it is
                                        which the next edge takes as the      counted, and the line waits for its own
                                        line's response                       B
P4     Lines issue while a beat is      Three lines with ``axi_wready`` low:  Covered by the P2 case with W order
       backlogged, W straight from the  the line buffer is read for the       checked against AW order
       line register when free          second while the third is written
=====  ===============================  ====================================  =========================================
