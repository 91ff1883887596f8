Design review
=============

The plan was checked against the requirements before design work started,
and again later from the requirements and the plan alone. Each row gives the failing case that was worked through, its
severity, the fix now in the specification, and the testbench run or layout
run that covers it. Run names are the testbench's ``+test=`` values.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One consumer sends four 16-line requests with no returned credit. The
       prefetched request reads credit 64 from the fourth context macro
       before the first burst lowers it, so 64 lines go out against a ring
       of 64 and unread lines are overwritten. One-line bursts also cost four
       accesses a line to that single-port macro, capping the rate at 250
       lines a thousand cycles.
     - high
     - Tail, credit and lines in flight live in working registers; the fourth
       macro is only written from them; a burst issues while credit exceeds
       lines in flight.
     - ``credit`` (back-to-back requests with no returned credit, ring-overrun
       check in the memory model), ``workload``
   * - R2
     - Stage B picks a head in bank 3 in cycle T; in T+1 an enqueue writes
       bank 3 at the same edge as the read and wins, so the line carries
       stale data. About half of all four-event lines are hit.
     - high
     - The enqueue registers its bank a cycle ahead; stage B counts that bank
       as taken at the read's own edge.
     - ``queues`` (enqueues into the banks being read, refill of a full
       queue), ``backpressure``
   * - R3
     - W ready drops for one cycle at peak rate. Every later cycle either
       writes a new line or reads an old one, so the backlog never shrinks
       and the rate settles near 485 lines a thousand cycles.
     - high
     - Backlogged lines are read from the line buffer ahead of any new line
       while the selector stalls, so a backlog of k lines drains in about
       k + 1 cycles and the direct path returns.
     - ``workload``, ``backpressure``
   * - R4
     - AW for slot 21 is accepted while its W waits, and ``rst_n`` asserts.
       The fabric pairs the next W with the old address, and a late B for an
       old ID retires a new line with that ID.
     - high
     - ``rst_n`` is the reset of both ends of the AXI4 write link and the
       credit link; a B with an ID not outstanding is dropped and counted.
     - ordering model (reset of both link ends), ``reset_core`` (fabric model
       reset with ``rst_n``)
   * - R5
     - About 820 ps of a cycle are left for logic at SS. The stage B loop
       over 64 entries is about 28 levels and stage A about 33.
     - high
     - Stage A split into A1 and A2 fed straight from the context macros;
       stage B loops through a four-entry candidate register; the queue
       table is written back a cycle later.
     - placed timing at SS (run record of the first placement),
       first-line bound in every run
   * - R6
     - ``rst_n`` falls mid-cycle while ``enq_valid`` and the registered
       ``enq_ready`` are high; the sender counts a transfer that the reset
       then loses.
     - medium
     - Every handshake output is gated by its domain's reset, which asserts
       at once.
     - ``reset_core``, ``reset_lite`` (no handshake completes in reset),
       four-state reset check (``make xcheck``)
   * - R7
     - After power-on or BIST the fourth macro holds random data or the
       March background, so a credit reads as 0x2AAA or 0.
     - medium
     - Software writes the whole context, dynamic fields included, after
       power-on, a core reset and BIST.
     - ``bist`` (traffic after power-on and after the memory test),
       ``reset_core``; gate-level runs from random macro contents
   * - R8
     - Four level-7 queues with one event each in banks 0 to 3 and a level-0
       queue with four events: stage A offers the emptied queues again and
       the next line is empty.
     - medium
     - A queue that stage B empties leaves eligibility at once; an empty line
       is never issued.
     - ``select``, and the no-empty-line check in every run
   * - R9
     - The bank channels, about 10 um wide, were soft-blocked where the 16
       wrappers were planned, so 3,600 cells would land at the mouths.
     - medium
     - Only the channel mouths are soft-blocked; each wrapper is fenced into
       the channel beside its macro's pins.
     - floorplan check in CI, placement density map of the first placement

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Consumer 3 has 8 credits and asks for 16 lines. After eight lines its
       credit is spent, and credits can only return in a new request, but the
       request registers are full of consumer 7's requests. The burst never
       ends and the whole block stops.
     - high
     - A burst ends when it lacks credit or events, and the credit message
       that completes it reports the lines not served.
     - ``credit``
   * - S2
     - Queue 5 is in the masks of consumers 0 and 1. Consumer 0's one-line
       burst takes events 0 to 3 at edge n; consumer 1's burst loads its
       candidates at the same edge from the old queue entry and sends events
       0 to 3 again.
     - high
     - When A2 loads a candidate, head and count are forwarded from stage B's
       result, the pending write-back and the enqueue of the cycle.
     - ``select`` (two consumers sharing one queue, rotating one-line bursts),
       exactly-once check in every run
   * - S3
     - A W backlog holds the line register while two selected lines are still
       at the banks. Postponing a bank read moves it to an edge for which the
       enqueue bank was never checked.
     - high
     - A three-entry line queue behind the crossbar takes every line in
       flight; stage B stops, on a registered count, while the queue could
       not hold them.
     - ``backpressure`` (W stalls with enqueues into the banks of lines in
       flight)
   * - S4
     - ``lite_rst_n`` asserts just before a ``lite_clk`` edge and reaches the
       write-data registers but not the request flag, so the register file
       writes 0 into a priority level.
     - medium
     - Registers with synchronous reset take a reset whose assertion is
       synchronized too; only the handshake-output gates see the reset at
       once.
     - ``reset_lite`` (reset between address and data, with a response
       pending); crossing check of sign-off
   * - S5
     - A bank address bit stuck at 0 on the functional input of its BIST
       multiplexer is seen by neither scan nor BIST, because the bypass only
       carries data.
     - medium
     - The scan bypass folds each macro's address, chip enable and write
       enable into its bypassed read data.
     - scan capture test (``make scan-capture``) on the routed netlist: a
       stuck-at 0 and 1 on the net at every address, chip-enable and
       write-enable pin of the 22 macros changes the captured scan state
       through the bypass alone (204 pins). Faults on the multiplexer's
       functional input itself are not injected.
   * - S6
     - At one event a cycle, full lines of four events give 250 lines a
       thousand cycles, half the bound; the plan did not fix the masks,
       burst lengths or queue contents that decide the average.
     - high
     - The interface page fixes the sustained workload: every mask holds all
       queues, 16-line requests from consumers in turn, events spread
       uniformly. A cycle model of an ideal selector gives about 840 lines a
       thousand cycles under it (``model/workload_rate.py``). Releases 1.0
       to 1.4 gave 228 lines and 794 events a thousand cycles under it,
       below the bounds of 500 and 1,000, because stage B waited for a whole
       new pass each time a candidate ran empty. From release 1.5 a pass
       refreshes the candidates in every cycle, and the block gives 641
       lines and 1,000 events (run 033).
     - bench run ``workload`` (``+test=workload``), which drives exactly
       that workload, prints the figures that the goals read and fails
       below either bound

Closure review
--------------

The signed-off design (runs 008 to 010) was read again against the
requirements. None of these faults was visible to the sign-off command as
configured. Row D8 was found while the tests of D5 were written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A context write for consumer 3 waits in ``dqp_regs`` while the
       consumer has lines in flight, and ``lite_rst_n`` is pulsed.
       ``dqp_lite`` returns to idle, ``dqp_regs`` does not. The first access
       after the release raises a request, and the late acknowledge of the
       context write answers it: an ``ID`` read returns stale data with
       OKAY, and a ``LEVEL`` write gets OKAY without being done.
     - high
     - ``dqp_regs`` returns a busy flag from the take of an access to the
       fall of its acknowledge, and ``dqp_lite`` raises a request only while
       it is low. The abandoned command finishes, and its acknowledge falls
       unanswered.
     - ``reset_lite`` (context write held by B responses, by the credit
       port and by the memory test, then an ``ID`` read and a ``LEVEL``
       write); fails on the RTL before the fix
   * - D2
     - ``lite_rst_n`` falls in the setup window of a ``lite_clk`` edge while
       a write offers both channels. The asynchronously gated ready feeds
       the enables of ``req_wdata``, ``state`` and ``req``, so the access can
       start with part of its data old, and ``dqp_regs`` writes it before
       ``dqp_lite`` is reset.
     - high
     - The asynchronous reset gates the handshake pins alone; every transfer
       is counted from registers, in ``dqp_lite`` and in the core units, so
       a transfer in the assertion window is taken whole or not at all. The
       crossing entry of scheme "other" is gone.
     - crossing check with the two synchronizer entries alone (run 011);
       ``reset_lite``, ``reset_core``; four-state reset check
   * - D3
     - ``BIST_CTRL`` is written while the block is idle, and a request and
       events arrive. The ready registers close two edges after the start
       is decided, so the request is taken, its context is read after the
       test from the March background, and its lines go to an address that
       no software wrote.
     - medium
     - The register that takes the start closes ``req_ready`` and
       ``enq_ready`` at once. The test starts an edge later only with the
       block idle and both input buffers empty; otherwise the start is
       dropped and the ports reopen.
     - ``bist_race`` (nine starts against request and event traffic, each
       ending with the start taken and both ports closed, or dropped);
       fails on the RTL before the fix
   * - D4
     - The parent's divider brings ``lite_clk`` to its pin some tens of
       picoseconds off ``clk``, which the +12 ps of hold at FF on the paths
       between ``dqp_lite`` and ``dqp_regs`` does not cover.
     - medium
     - Every path between the two clocks is timed with 50 ps of offset on
       top of each clock's uncertainty, in both directions and every mode
       (80 ps for setup, 58 ps for hold), and the specification and the
       integration notes state the tolerance.
     - sign-off slack check in every mode and corner with that
       uncertainty (run 011 and the whole runs after it)
   * - D5
     - At 48 queues base, size and mask fit two of the three static context
       macros, so the third serves no function and its pins reach scan only
       through its comparator.
     - medium
     - Base and size in macro 0, the mask split over macros 1 and 2, for
       any ``QUEUES`` from 48 to 96.
     - ``credit`` (walking ones and zeros through every context field of
       four consumers); scan capture test, whose random patterns now reach
       every pin of all three (run 011)
   * - D6
     - Any change after the RTL freeze moves the outline, because the
       floorplan sizes the core from the synthesis of the day.
     - medium
     - The frozen core is set in the floorplan settings, and the die area
       is a goal of the specification's limits.
     - ``die_area_um2`` goal of the sign-off command; floorplan check
       (utilization in the frozen outline, with a moved outline as its bad
       input)
   * - D7
     - A surviving mutant's reason cites a property proof that is not in
       the repository, so no reader can repeat it.
     - low
     - The proofs are make targets in the repository, and each reason that
       rests on no proof says so.
     - the proof targets listed with the mutants in the README
   * - D8
     - After a core reset, software reads the context of a consumer that no
       request has touched since. The read returns the tail and credit of
       the fourth context macro from before the reset, while the working
       registers, which the interface page says are cleared, hold 0.
     - low
     - A core reset marks every consumer changed, so that the cleared
       registers are written back before a read can return the old copy.
     - ``reset_core`` (reads of four untouched consumers after the reset);
       fails on the RTL before the fix

Review of release 1.0
---------------------

Release 1.0 (commit 38f4ead) was read again: the README, the run records, the
constraints, the integration notes, the timing models, the context unit's
working registers and the layout picture. Row F5 changes function and is
made as an engineering change on the routed layout of release 1.0 (release
1.1); rows F1 to F4 fix the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A parent times an instance from the SS timing model alone. The model
       carries the 5% derate in its input checks but not in its output
       arcs, so the 433 ps clock-to-output of ``axi_awvalid`` reads about
       22 ps early against flat timing. The model check compared only the
       first slew and the 10 fF load, in the functional mode.
     - medium
     - The model writer ignores every derate setting on its output arcs, so
       the views session scales the late arcs to the outputs by 1.05 and the
       early ones by 0.95. The model check times every port at three clock
       slews, three input slews and three loads, in the functional and
       memory-test modes, at SS, TT and FF.
     - ``make check-timing-model`` and its bad inputs, among them the
       underated model and figures moved at inner table points; the
       ``[[rebuilt]]`` views of both configurations
   * - F2
     - A clone of main shows no tag, while the README names release 1.0 by
       the tag ``v1.0``.
     - low
     - The README has a release table that names each release by its
       commit; the annotated tags are created as well.
     - the README
   * - F3
     - The record of run 014 says that the proofs passed in a person's
       build, a person the project does not have.
     - low
     - The record names the build folder of the working checkout.
     - the record of run 014
   * - F4
     - The README gives the IR drop as 1.01% and 0.71%, shares of 0.70 V,
       against a limit set on the 0.63 V SS supply.
     - low
     - The README gives the drop as a share of 0.63 V and names the rail.
     - the README
   * - F5
     - A request for consumer 3, which has credit 20, waits through a memory
       test and is taken at its end. Its burst uses the credit from before
       the test and the base, size and mask that the test left in the
       context memories, so the first event enqueued into a queue that the
       pattern's mask holds is written to the pattern's address.
     - high
     - The memory test clears every consumer's tail, credit and lines in
       flight as the core reset does, and holds every write-back mark set
       while it owns the macros, so that the cleared values are written
       back after it. Made as ECO 1 on the routed layout of release 1.0
       (``eco/eco1``, ``flow/eco1.tcl``).
     - ``bist`` (a request and events of consumer 3 held through the test:
       no line after it, context reads of tail 0 and credit 0, traffic again
       after a context write; a core reset during a test), which fails on
       the RTL of release 1.0; the ECO's equivalence with the patched RTL
       and its sign-off

Review of release 1.1
---------------------

Release 1.1 (commit 3ed793c) was read again from main: the README, run
records 016 to 019, the ECO's patches, script, make rules and sign-off
configuration, the interface page on the context and the memory test, and
the layout picture. No flow was run for the review. Rows G2 and G4 are
fixed with the 1.1 GHz grade (release 1.2), G1 with ECO 2 (release 1.3),
and G3 is a record of how the ECO's goals were set.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A request that waits through a memory test and returns credits is
       taken at the test's end. Its credits are added to the cleared credit
       of 0, and its burst issues lines to the base, size and mask that the
       March test left in the static context.
     - low
     - Fixed in release 1.3 by ECO 2 (``eco/eco2``, ``flow/eco2.tcl``): the
       memory test runs its solid pass last, so every static context is
       left with an empty mask and a burst after the test ends at once with
       all its lines unserved, whatever credits its request returns.
       Releases 1.1 and 1.2 left it to a software rule.
     - ``bist`` (two requests of consumer 3 held through the test, one
       returning 6 credits: no line, both reported unserved, every context
       read 0, traffic again after a context write), which fails on release
       1.2's source (``make eco2-test-released``); the ECO's equivalence and
       sign-off
   * - G2
     - The ECO script and the memory-test constraints name the test's
       enable by its bit position (``u_mbist.bist[15]``), so a reordered
       field in that register would gate the clear, or set the case
       analysis, on another bit without notice.
     - low
     - The grade's memory-test constraints find the enable by query, as the
       one register that reaches the write enable and the first address bit
       of every macro, and stop unless exactly one does. ``flow/eco1.tcl``
       makes the same query and stops unless the named register is the one
       found. ECO 1's DEF stays as it was (SHA-256 prefix
       6c24263d7cb31f1d). Release 1.0's constraints keep the name, since
       that release is frozen.
     - ``make eco-guard-case`` (the ECO script given bit 14 stops before
       any change), ``make grade-mbist-constraints-case`` (a netlist with one
       macro's write enable tied low stops the constraints)
   * - G3
     - The ECO's nets-rerouted goal (at most 60) was set after the trial
       layouts had shown 47, where the job asked for goals chosen before
       the first ECO run.
     - low
     - Stated in the closing record of release 1.1. Later ECOs set their
       goals from the change before any trial.
     - the ECO configuration's history
   * - G4
     - The README's cells row reads "60,796 placed", which is the
       synthesized count; the placed design holds about 71,000 cells with
       the clock tree and repair buffers.
     - low
     - The README names each count by its stage.
     - the README

Review of release 1.2
---------------------

Release 1.2 (commit e7f0e73) was read again from main: the README, run
records 020 to 023, the grade's settings, spare-cell script and checks, and
the make rules of ``make signoff``. No flow was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``make signoff`` runs the three configurations' sign-offs and own
       checks one after another, over four hours, and was not run whole for
       release 1.2.
     - medium
     - The own checks of the four levels (release 1.0, ECO 1, the grade
       and ECO 2) run side by side, then the sign-off runs two at a time,
       each at 6 threads, after one run's memory was measured (13 to 24 GB).
       ``make signoff`` for release 1.3 ran whole from a clean checkout in
       3 hours 26 minutes and gave SIGNOFF PASS at every level (run 026).
     - runs 025 (memory) and 026 (``make signoff``, clean checkout)
   * - H2
     - The grade's spare flip-flops are clocked by ``clk``, so the tree
       carries 86 sinks that do no work and a change that uses one keeps
       that clock.
     - low
     - Recorded, as the README states it. The flops stay on the tree, since
       a flop joined to a clock after the tree is built would need a new
       clock route and a new balance. ECO 2 uses none of them.
     - the README's weaknesses

Review of release 1.3
---------------------

Release 1.3 (commit 7e6f53b) was read again from main: the README, run
records 024 to 026, ECO 2's scripts and the sign-off reports of runs 022,
025 and 026. The timing of both layouts was run again from the sign-off's
own database, parasitics and constraints for row I1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - In run 025, ECO 2's worst setup rose by 0.8 ps and its worst output
       setup fell by 0.8 ps, although no net on either path changed.
     - medium
     - Explained, with no change to release 1.3's layout. Every data arc
       and the capture clock path are equal in both layouts. The port
       budgets count from the clock pin of the register nearest the mean
       arrival of all 9,421 ``clk`` registers. ECO 2's new wires moved the
       arrival of the 568 registers under the gated clock ``_009480_`` by
       18 to 54 fs, the mean by 1.8 fs, and so the nearest register from
       ``u_ring_writer.g_slot[49].aw_done_q`` to
       ``u_gather.entry_data[209]``, whose late arrival is 0.8 ps earlier.
       Timing the grade with ECO 2's reference pin gives ECO 2's slacks,
       and the reverse. The two DEFs differ in the five edited nets alone.
       The mask count now compares each net's pins and attributes, the
       special wiring and the non-default rules too, and passes on ECO 2.
     - ``make eco2-masks`` and ``eco2-masks-cases`` (a clock net that
       loses its rule or becomes a signal net, a rail shortened, a rule
       widened, a pin moved); run 028
   * - I2
     - The spacing of ECO 2's new wires to the clock nets, whose roots
       carry a double-spacing rule, was not checked.
     - low
     - ``scripts/clock_spacing.py`` measures the five edited nets' wires
       against every clock net's wires on the same layer, under the clock
       net's rule or the layer's spacing. On ECO 2's DEF the nearest
       clock wires under the rule lie 16.9 um away or more; on M3 and M4
       the edited nets sit at the layer's spacing (18 and 24 nm) beside
       leaf clock nets, which carry no rule. It passes, and fails on a
       wire moved beside a rule-carrying clock wire.
     - ``make eco2-clock-spacing`` and ``eco2-clock-spacing-case``
   * - I3
     - Release 1.3's ``make signoff`` took in two fixes that landed while
       it ran.
     - low
     - Release 1.4's clean ``make signoff`` is to hold one commit from
       start to end, with five configurations in about four and a half
       hours. ``make signoff`` now runs release 1.4's sign-off beside the
       own checks, so that five sign-off runs take three rounds. In run
       030 two attempts stopped on the equivalence check's bad inputs of
       ECO 2 and release 1.4, whose verdict (NOT EQUAL or no answer)
       changed from run to run; those cases now ask what ECO 1's asks,
       with the stricter forms kept as listed misses. A third attempt
       could not end before the landing time. Since 0954bf3 release
       1.4's sign-off run starts 8 minutes into the first round, which
       held memory to 25.1 GB there. In run 031 ``make signoff`` on
       0954bf3, a fresh clone and an empty build folder, with the
       release bars, ended with exit status 0 in 2 hours 31 minutes:
       every level SIGNOFF PASS, every own check passed and all 87 bad
       inputs failed as expected.
     - done (run 031)
   * - I4
     - The README promised an annotated tag for each release, but a clone
       of main holds none.
     - low
     - The release table by commit is the record; the promise of tags is
       dropped.
     - the README

Review of release 1.5
---------------------

Release 1.5 changes the architecture: a selection pass starts in every
cycle, and the synchronizers, the zero-line message and the staging
registers change with the repair of five faults. The changed specification
and interface page were worked through again from the requirements and
those pages alone, with concrete cases. Each row was then checked against
the RTL. Rows J1 to J6, J8 and J9 found text that let a reader build or
verify the wrong thing, while the RTL already did what the fix states; row
J7 found an RTL fault, which is mended in part.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Under traffic a pass reads the single-port static context memories in
       every cycle, so a context command for an idle consumer would never
       get the port, and every later AXI4-Lite access would wait behind it.
     - high
     - Text only. The context unit gives a command the port ahead of the
       pass, whose cycle is then lost; the specification's access budget
       and the interface page (Context) now say so.
     - ``queues`` (context command during traffic)
   * - J2
     - A queue taken by stage B leaves the candidates and returns two loads
       later; with head and count two cycles old and only two forwards, its
       events would go out twice.
     - high
     - Text only. A2 reads head and count from the queue table in its own
       cycle, so only the choice of queues is two cycles old; the
       specification (Selector) now says so.
     - the reference model's exactly-once and queue-order checks in every
       run; ``workload`` at 641 lines a thousand cycles
   * - J3
     - The next request's pass, read in a burst's last four lines, reaches
       A2 while the burst still has lines, for example after a candidate
       runs empty; a load then would give the burst another consumer's
       candidates.
     - high
     - Text only. Such a pass loads only at the edge at which the burst
       ends, or with no burst in stage B, and is dropped otherwise; the
       specification now says so.
     - ``select`` (next request's pass with disjoint masks); the reference
       model's mask check in every run
   * - J4
     - With ``crd_ready`` low and the zero-line register full, a further
       burst that ends with no line has nowhere to put its message.
     - high
     - Text only. Its end token waits in the line queue and stage B stops
       behind it; the interface page (Credit messages) now says that the
       bursts behind wait too.
     - ``credit`` (zero-line bursts behind a held credit port)
   * - J5
     - The working tail takes a retirement "one edge after the message
       leaves", so a zero-line message formed while an earlier message of
       its consumer waits at the port would carry a tail that goes back.
     - medium
     - Text only. The working tail takes the retirement an edge after the
       message is formed, and a message formed in that cycle adds it; the
       specification (Ring writer) now says so.
     - ``credit`` (zero-line burst behind two held credit messages, whose
       model checks every message's tail)
   * - J6
     - A core reset that lands after the core took an AXI4-Lite access but
       before its response reached ``dqp_lite`` leaves the request high,
       and the core carries the access out again after the reset: a
       ``BIST_CTRL`` write starts a second memory test.
     - medium
     - Stated, not changed. This hand-over is what carries a waiting context
       command across the reset (the fault of a context write across a core
       reset); software must write every context again after a core reset in
       any case. The interface page (Resets) now gives the outcome.
     - not tested; listed in the README's weaknesses
   * - J7
     - A reset pulse that clears only one of the two flip-flops of the first
       chain opened the handshakes, gated then by the last flip-flop of each
       chain, before the registers were reset, so a transfer could complete
       and be lost.
     - medium
     - The handshakes are gated by the first chain's second flip-flop and by
       both flip-flops of the second chain, which covers a clear of the
       second flip-flop alone. A clear of the first flip-flop alone still
       leaves them open until the next edge, since that flip-flop may feed
       only the second (the sign-off's crossing rule); the reset input must
       meet the flip-flops' minimum pulse width, which clears both.
     - ``make reset-sync`` (the second flip-flop cleared alone) and its bad
       inputs; ``make reset-sync-strict``, which clears the first alone,
       fails and is a listed miss
   * - J8
     - After ``rst_n`` asserts, the core can still take and answer an
       AXI4-Lite write in the edges before its synchronous reset, which then
       clears what the write set.
     - medium
     - Stated, not changed: the write is ordered before the reset, as for any
       write that completes before it. The interface page (Resets) now says
       that such a write may be undone by the reset.
     - not tested; listed in the README's weaknesses
   * - J9
     - The Burst request section lets a burst end early only when no queue
       of the mask holds an event, but an event accepted one edge before
       the final load is not seen.
     - medium
     - Text only. The Burst request section now says that the early end is
       judged on queue state up to two cycles old, as Lines already did.
     - ``candidates`` (late events, which arrive at the two edges after the
       request and must still be taken)
