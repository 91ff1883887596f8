Ring writer ordering model
==========================

The ring writer gives every line the next line-buffer slot in issue order,
sends its AW and W, collects B responses in any order and retires lines in
issue order, one credit message for each run of one consumer's lines. The
slot number is the AXI ID, so a slot is reused as soon as its line retires.
This ordering protocol is checked in two Murphi models. The message model
treats every transfer as an atomic event in any interleaving. The pipeline
model follows the RTL's design one clock edge at a time: the ring writer
(``dqp_ring_writer``) with its slot table, backlog, line buffer port, output
registers, retirement and credit registers, and the parts that feed it, the
line queue behind the crossbar (``dqp_gather``) and the stall of stage B
(``dqp_burst``). Line data is abstracted to the slot that a line owns.

Both models are at the smallest size at which requests collide: two
consumers, three slots and bursts of one or two lines. The pipeline model is
also run with four slots, the smallest size at which its backlog fills before
the slot table does.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. Run
``model/run.sh`` from the repository. It generates each verifier into
``build/model``, compiles it with ``-O2 -mcx16``, runs it on four threads
with a limit of 300 seconds, and prints one ``PASS`` or ``FAIL`` line a run,
the cover properties that each pipeline run reached, and a closing count.
With ``--faults`` it also runs every seeded fault below and passes only if
each one is caught with its expected error. The script fails if rumur is
missing, a build fails, a verifier reports an error or a cover that was never
reached, times out, or its summary cannot be read. ``MODEL_THREADS``,
``MODEL_TIME_LIMIT`` and ``MODEL_BUILD_DIR`` override the thread count, the
limit and the output folder.

Each model is run twice. The safety run allows a core reset and a B response
with an unknown ID at any point and checks every invariant and assertion.
The progress run leaves both out and checks that rest (no burst, no line, no
message and no transfer pending anywhere) can be reached from every state.
A reset reaches rest from anywhere, so with resets allowed that check would
prove nothing. The pipeline model runs both at three slots and again at four.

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
abstraction sound. The RTL offers AW and W of a line together, which is one
of the interleavings of the message model.

Pipeline model
--------------

``model/ring_writer_pipeline.m`` has one rule for a rising edge of ``clk``.
Its parameters are the inputs sampled at that edge: ``axi_awready``,
``axi_wready``, ``crd_ready``, what stage B does (nothing, a line, a line
that ends its burst early, or a token), and a B response (none, an ID that
the fabric holds, or in the safety run any ID at all). The rule computes
every combinational signal of the RTL from the registers before the edge and
these inputs, then gives every register its next value, as the RTL does. A
burst request is taken between edges. The model holds these registers and
tables:

=========================  ====================================  ================================================
Item                       RTL                                   Contents
=========================  ====================================  ================================================
Burst engine               ``cur_active``, ``cur_remaining``,    consumer, lines left, whether a line was issued
                           ``cur_issued``
Stage B stall              ``room``                              registered, see below
Line record                ``line_valid``, ``line_token``        the line or token that stage B chose at the
                                                                 last edge
Bank read                  ``read_valid``, ``read_record``       the line or token on the crossbar outputs
Line queue                 ``entry_valid``, ``entry_record``     3 entries, oldest first
Slot table                 ``slot_used``, ``slot_sent``,         consumer, last line of its burst, lines not
                           ``slot_acked``, ``slot_last``,        served, sent, acknowledged
                           ``slot_unserved``
Slot pointers              ``alloc_slot``, ``retire_slot``,      allocation, retirement, newest line, whether
                           ``newest_slot``, ``burst_open``       the newest line's burst is still open
Backlog                    ``backlog_slot``, ``backlog_count``   slots of the lines waiting in the line buffer
Line-buffer read           ``drain_ready``, macro read data      the line whose data the macro output holds
Output registers           ``aw_valid_q``, ``w_valid_q``,        one line, offered on AW and W together
                           ``axi_awid``, ``axi_wdata``
Sent event                 ``sent_event``, ``sent_slot``         the line whose last handshake was at the
                                                                 last edge
B register                 ``b_valid_q``, ``b_id_q``             ID, and whether the fabric held it
Run message                ``run_valid``, ``run_consumer``,      the open run
                           ``run_count``, ``run_unserved``,
                           ``run_bursts``
Empty-burst message        ``inject_valid``,                     one entry
                           ``inject_consumer``,
                           ``inject_unserved``
Credit output register     ``crd_valid_q``                       a message on the credit port
=========================  ====================================  ================================================

A line's data is represented by its slot. The macro's read data and the W
register hold the slot of the line whose data they carry, or a mark for stale
data (a row written at that edge, or a line that has since retired). The
fabric takes the AW and W of a line and answers with its B. It checks that
AW and W each arrive in issue order, exactly once, with the line's own data
on W. The credit receiver counts the lines retired, the lines not served and
the bursts completed in every message against what its consumer requested.

Some limits are scaled down. Each scaled limit is a cover property of the
model, and a run in which one is never reached fails, so the RTL's comparison
against it is exercised. The backlog fills before the slot table, and a run
message reaches the limit of lines not served, only with four slots. With
three slots those two covers hold trivially.

===================================================  =====  ===========================
Item                                                 RTL    Model
===================================================  =====  ===========================
Slots                                                64     3, or 4
Backlog entries                                      4      2
Line queue entries                                   3      3
Stage B stall, items ahead of a new one              2      2
Lines in one run message                             8      2
Lines not served in one message (bits 15:10)         63     1
Lines in a burst request                             16     2
Lines requested and not yet reported, a consumer     any    3 (4 with four slots)
Lines requested and not yet reported, in all         any    5 (4 with four slots)
===================================================  =====  ===========================

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Property
     - Message model
     - Pipeline model
   * - A tail never passes an unacknowledged line
     - yes
     - yes
   * - Every line retires exactly once, in issue order
     - yes
     - yes
   * - Credit messages of a consumer in issue order, and retired plus unserved lines equal lines requested
     - yes
     - yes
   * - Slot reuse never lets an old B retire a new line
     - yes
     - yes
   * - A B with an unknown ID changes nothing
     - yes
     - yes
   * - Unserved lines fit the message field
     - yes
     - yes (four slots)
   * - No deadlock (rest reachable from every state)
     - yes
     - yes
   * - AW and W of each line sent exactly once, each channel in issue order, W with the line's own data
     -
     - yes
   * - Every line not yet sent is in the output registers or the backlog, once
     -
     - yes
   * - The backlog is read whenever both channels are free, and never overflows
     -
     - yes
   * - No line or token lost in the line queue
     -
     - yes
   * - The line buffer is never read and written at one edge
     -
     - yes
   * - The end of a burst reaches its newest line before that line retires
     -
     - yes
   * - No credit message or open run is overwritten
     -
     - yes

A transfer that its receiver does not expect is an error in both models: an
AW with an ID that the fabric still holds, a second W for one line, a W out
of issue order, a B that the slot table does not hold as outstanding although
the fabric sent it, and a credit message that reports more lines or bursts
than were requested.

Ring writer rules
-----------------

These are the rules of the RTL's design that the pipeline model checks. A
change to the RTL that breaks one of them must be checked again.

An AXI ID is outstanding from the edge after both its AW and its W have
transferred until its B arrives. A B with any other ID is dropped and counted
in ``BID_DROP_COUNT``, including a B for a free slot, for a line already
acknowledged, and for a line whose AW or W is still waiting. The RTL sets a
slot's sent bit at the edge after the line's last handshake, through the
``sent_event`` register, and checks a B in the cycle after it is captured,
against the slot table after the capture edge. The two delays cancel. A B
captured at the edge of the line's last handshake, which AXI4 does not allow,
still finds the sent bit clear and is dropped, while the earliest B that
AXI4 allows, one edge later, finds it set. A sent bit set at the handshake
edge itself would let such a B acknowledge the line (fault P2).

Lines retire one a cycle from the retirement pointer, once their B has
arrived. The newest line of a burst that is still open does not retire,
because a token may yet close the burst on it. A retiring line joins the open
run if it has the same consumer, the run holds fewer than eight lines and the
lines not served stay within 63. Otherwise the run is closed and handed to
the credit output register, and it is also closed as soon as the next slot
cannot join, so a run never waits for a response. The credit output register
loads when it is empty or when ``crd_ready`` takes its message at the same
edge. Retirement messages go first. A burst that ends without a line waits in
a one-entry register for the credit port, and while that register is full
the next such token waits at the ring writer's input, with every line behind
it.

A slot freed by retirement can take a new line from the next edge.

Stage B chooses a line or a token only if the line queue can hold it together
with every item already between stage B and the queue. The check is
registered, from the queue count after the edge and the two line stages:

   queue count after the edge + line record valid + (1 if stage B chooses
   now) ≤ 2

A line in the line record is always read at the next edge and is on the
crossbar outputs in the cycle after, where the ring writer takes it or the
queue stores it. The queue of three entries never overflows, and a stall that
leaves out the line record loses a line (fault P1).

The ring writer takes the oldest queued line, or the line on the crossbar
outputs when the queue is empty. The line goes straight into the output
registers when both channels are free at this edge and the backlog is empty.
While a channel still holds a line, the oldest queued line (never the line on
the crossbar outputs) takes its slot, is written into the line buffer and
joins the backlog, up to four lines. While the channels are free and the
backlog holds lines, new lines wait in the queue. AW and W of a line are
loaded together, so both are offered at the same edge and each channel keeps
issue order.

Whenever both channels are free and the backlog holds lines, the line buffer
reads the oldest backlogged line whose read is not already out. The data
loads the output registers at the next edge if both channels are free again,
together with the read of the next line. Otherwise it is dropped and read
again. With the channels free at every edge, a backlog of ``k`` lines
therefore leaves in ``k + 1`` cycles, and each edge at which the read data
finds the output registers still full costs one further cycle. The line
buffer is never read and written at one edge, because a line is taken only
in cycles without a read.

A burst that issues lines and then ends early (no events or no credit) sends
a token behind its last line. At the head of the ring writer's input the
token sets the last-line mark and the lines not served in the entry of the
newest slot, and the retirement rule above keeps that line in the table until
then. A burst that ends without issuing a line sends a token that becomes its
own message.

``axi_awready`` and ``axi_wready`` decide in the same cycle whether the output
registers are free, which drives slot allocation, the queue take, the backlog
and the line buffer's enable and address. ``crd_ready`` drives retirement in
the same way. The model takes them as inputs at the edge, as the RTL does.
The timing of these paths is not part of the models.

What the models leave out
-------------------------

- The credit and lines-in-flight counters. Stage B's finding that a burst has
  no credit is a free choice, like finding no events, and a refresh pass of
  the selector is an edge at which stage B does nothing.
- Ring addresses, tail values, event counts and strobes in the messages and
  on W.
- ``BID_DROP_COUNT`` and ``ERROR``. The drop decision is modelled, but error
  responses are in the message model only.
- The request queue ahead of the burst engine, the selector's passes and
  stage A. One burst runs at a time, and the next can start at the edge after
  the last step of the one before.
- Line data, beyond the slot that a line owns.
- The full sizes. The scaled limits are in the table above. The bound on
  lines requested and not yet reported keeps the runs within five minutes.
  With three slots, the backlog never fills before the slot table, which is
  why the model is also run with four.
- The cycles between the assertion of ``rst_n`` and the synchronous reset of
  the registers, and between its release and the first transfer. A core reset
  is one step that clears the core, the fabric port and the credit receiver.
- ``lite_rst_n``, the AXI4-Lite side, the memory test and the selector's
  flush and squash.

Results
-------

``model/run.sh --faults`` on four threads of a shared machine:

========================  ========  =======  =========  ===========  ========
Model                     Run       Slots    States     Rules fired  Time (s)
========================  ========  =======  =========  ===========  ========
``ring_order_messages``   safety    3        1,903,434    9,537,324         9
``ring_order_messages``   progress  3        1,903,434    7,633,893        21
``ring_writer_pipeline``  safety    3        3,048,099   69,342,996       135
``ring_writer_pipeline``  progress  3        1,138,298    8,993,749       104
``ring_writer_pipeline``  safety    4        1,674,428   41,032,348        78
``ring_writer_pipeline``  progress  4          484,384    3,182,687        43
========================  ========  =======  =========  ===========  ========

No run found an error, every liveness check was proved and every cover was
reached. The whole script, with the fourteen seeded faults, took 8 minutes 54
seconds. These covers were reached in the safety runs:

==================================  ================  ================
Cover                               Three slots       Four slots
==================================  ================  ================
Line queue full                     14,192 states     1,600 states
Slot table full                     1,049,172 states  68,640 states
Run closed at its line limit        6,696 states      2,940 states
Line waits for a full backlog       (trivial)         3,300 states
Run closed at the unserved limit    (trivial)         60 states
==================================  ================  ================

Seeded faults
-------------

Each fault is switched on by the model's ``FAULT`` constant and must be
caught. The faults of the pipeline model are mistakes that the RTL could
plausibly contain. The counterexample is the verifier's shortest trace, and
the testbench case reproduces it at full size. Edges are counted from the
first edge after reset.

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
P1     Stage B stall leaves out the     Three bursts with no line and         Hold ``crd_ready`` low while empty
       line record                      ``crd_ready`` low fill the credit     bursts and lines follow each other:
                                        register and the empty-burst          every line reaches AW exactly once
                                        register, the third token waits at
                                        the queue head, and the third of the
                                        lines behind it is lost at edge 10
P2     Sent bit set at the edge of the  AW and W of slot 0 transfer at edge   Drive a B with the ID of a line in the
       line's last handshake            5 together with a B for ID 0, which   cycle of its W handshake: it is counted,
                                        the next cycle takes as the line's    and the line waits for its own B
                                        response
P3     Sent event only when AW and W    W of slot 0 transfers at edge 5 and   Hold ``axi_awready`` low for a cycle
       are both still valid             its AW at edge 6, so the line is      after W is taken: the line retires once
                                        never marked sent and its own B is    its B returns
                                        dropped
P4     Crossbar line dropped when the   The queue head joins the backlog in   Hold ``axi_wready`` low during a burst
       queue head is taken              the cycle that the next line is on    of several lines: every line reaches AW
                                        the crossbar outputs, which is then   exactly once
                                        lost, and a token closes a line of
                                        the burst before
P5     ID outstanding from allocation   A B for ID 0 arrives at the edge      As M2
                                        that loads line 0 into the output
                                        registers, before its AW and W, and
                                        acknowledges it
P6     Newest line of an open burst     A two-line burst issues one line,     End a burst early for lack of events
       may retire                       whose B returns before the token      after one line, with its B returned at
                                        that ends the burst, so the token     once: one message, burst completed
                                        finds the line retired
P7     No cut on the unserved field     Four slots, two two-line bursts of    As M3
                                        one consumer each end after one
                                        line, and one message would report
                                        two lines not served
P8     Backlog read data loaded while   Lines 1 and 2 backlogged behind line  Hold ``axi_awready`` low for a cycle as
       a channel is busy                0; line 1 is loaded and held, and     each backlogged line appears: AW and W
                                        the read of line 2 is loaded over it  each carry every line once, in order
P9     Backlog read at the entry that   Line 1 leaves the backlog and the     Drain a backlog of two or more lines at
       leaves at this edge              read at the same edge fetches line 1  full rate: W data matches AW order
                                        again, so line 2's AW goes with
                                        line 1's data
P10    Backlog without its full check   Four slots, lines 1 and 2             Hold ``axi_awready`` low for ten cycles
                                        backlogged behind line 0, and a       during a sixteen-line burst: at most four
                                        third line joins the full backlog     lines wait in the backlog
=====  ===============================  ====================================  =========================================
