Release 1.5: repair of five RTL faults
======================================

Releases 1.0 to 1.4 carry five RTL faults: a sustained line rate of 228
lines a thousand cycles under the defined workload, a burst that ends with
lines not served while its mask holds events, a zero-line message passed by
later lines of its consumer, a context write that waits across a core
reset and writes zeros, and a reset pulse between two clock edges that lets
a transfer complete and then drops it. Each mend has a test in an existing
run that fails on release 1.4's source (commit 6c2afed, which takes ECO 1's
and ECO 2's patches) and passes after it.

Causes and mends
----------------

Line rate (commit dc7b5bf). Stage B stopped while a candidate was empty and
more queues were eligible than the four candidates, and asked for a refresh
pass of about five cycles. Under events spread over all queues a candidate
ran empty on almost every line. A pass now starts in every cycle; while a
burst is in stage B each pass refreshes its consumer's candidates, and in
its last four lines the next request's pass is read instead. Stage B no
longer waits for a pass.

Early end (commit dc7b5bf). A pass that found four or fewer eligible queues
was taken as complete however old it was. Completeness now holds only in
the cycle after the load of the pass that found it.

Zero-line message (commit ba3bcc1). The ring writer gave slots to new lines
while a zero-line message waited in its own register, and a later run of
retiring lines took the message port ahead of it. A waiting zero-line
message now holds back every new line, so every run ahead of it retires
earlier lines.

Context write across a core reset (commit ba3bcc1). The core reset cleared
the staging registers while ``dqp_lite`` still held the command, which it
handed over again after the reset. The staging registers and ``CTX_CMD``'s
value no longer have a reset.

Short reset pulse (commit ba3bcc1 and the synchronizer commits after it).
The handshake gate opened two edges after the pulse, one edge before the
synchronous reset acted. It is now the AND of the first chain's second
flip-flop and both flip-flops of the second chain, which also covers a
pulse that clears only the second flip-flop of the first chain (design
review row J7). A first try took all four flip-flops into the gate, which
also covered a clear of the first flip-flop alone, but the sign-off's
crossing check failed it, since the first flip-flop of a synchronizer may
feed only the second::

   fail reset/rst_n: rst_n to u_core_reset.async_stages[0]: stage 1 of 2 (u_core_reset.async_stages[0]) must feed one flip-flop of its own clock and nothing else, and feeds axi_awvalid, axi_bready, axi_wvalid and 4 more

``make reset-sync-strict``, which clears the first flip-flop alone, fails
on the gate that stands and is a listed miss.

Tests
-----

================================  ===========  ==============================================
Fault                             Run          Phase
================================  ===========  ==============================================
Line rate                         workload     the defined sustained workload, bounds 500 and
                                               1,000 (unchanged)
Early end                         candidates   late events, with and without a full slot table
Zero-line message                 credit       zero-line burst behind two held credit messages
Context write across a reset      reset_core   context write held by a line in flight through
                                               a core reset
Short reset pulse                 reset_core,  2 ps ``rst_n`` pulse with an event behind it,
                                  reset_lite   27 ps ``lite_rst_n`` pulse with an ID read
                                               behind it; ``make reset-sync`` for the
                                               synchronizer alone
================================  ===========  ==============================================

On release 1.4's source with the new testbench, the four new phases fail
(one simulator run each, 48 queues)::

   ERROR cycle 79869: late events: burst of consumer 2 ended with 6 of its 16 lines not served while queue 7 holds 0 events and queue 46 holds 2
   ERROR cycle 18275: zero-line message: 2 AW transfers of consumer 21 while its zero-line message waited in its own register, expected none
   ERROR cycle 13777: context of consumer 12 after its write held through a core reset: base 000000000000 size 0 mask 000000000000000000000000 tail 0 credit 0, neither the staged context nor the kept one
   ERROR cycle 13817: QCOUNT[43] reads 0 after an event offered behind a 2 ps rst_n pulse, expected 1
   ERROR cycle 15409: AXI4-Lite read of 000 not answered within 400 cycles

The sign-off command's bench check on commit ba3bcc1 (``--only
lock,design,bench``) passed all 16 items.

Result
------

=========================================  =========  =========
Figure (48 queues)                         1.4        1.5
=========================================  =========  =========
Sustained lines a thousand cycles          228        641
Sustained events a thousand cycles         794        1,000
First line, cycles                         7          7
Memory test, cycles                        5,136      5,136
=========================================  =========  =========

At 96 queues (the default of ``QUEUES`` changed in a scratch copy) every run
passes and the workload gives 647 lines and 1,000 events a thousand cycles.
The ``candidates`` run needs about 136,000 cycles there, so it passes only
with its watchdog raised from 120,000 cycles; at 48 queues it ends well
inside.

The architecture change was reviewed again (design review, Review of
release 1.5). One row (J7) changed the RTL; the others changed the
specification and interface page, and three added test phases.
