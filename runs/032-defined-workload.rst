The defined sustained workload
==============================

The interface page (Sustained workload) fixes the workload that the line
rate is measured with: every consumer's mask holds all queues, and each
request asks for 16 lines. The ``workload`` run gave each consumer only the
queues with ``q mod 4 = c mod 4`` and asked for one and two lines, so its
599 lines and 1,000 events a thousand cycles, and the power that sign-off
took from its activity, were measured on a lighter workload. Commit 739c37c
makes the run drive the defined workload and nothing else; its bounds and
the figures that the goals read are unchanged.

Result
------

On release 1.0's RTL (``signoff run signoff/herbarium_dqp.toml --only
lock,design,bench``) and on release 1.3's patched source, which release 1.4
shares (the whole sign-off run of ``signoff/herbarium_dqp_1g1_vt.toml``,
without ``--release``), the run fails both bounds::

   ERROR cycle 15780: sustained line rate 228 a thousand cycles, at least 500 required
   ERROR cycle 15780: sustained event rate 794 a thousand cycles, at least 1000 required

========================  ================  ================
Figure                    Lighter workload  Defined workload
========================  ================  ================
Lines a thousand cycles   599               228
Events a thousand cycles  1,000             794
========================  ================  ================

ECO 1's source (releases 1.1 and 1.2) was not run on the defined workload.
The rate is set by the block: inside a burst a line leaves only every four
to five cycles, because stage B waits for a whole new candidate pass each
time a candidate runs empty, which under events spread over all queues
happens on almost every line.

Sign-off
--------

The bench, netlist, goal and mutant items of the run are listed in
``signoff/pending``. Release 1.4's whole sign-off run then gave:

::

   OPEN  bench        15 of 16 items passed, 833 s
   OPEN  mutants      0 of 1 items passed, 1323 s
   OPEN  gatesim      22 of 24 items passed, 1813 s
   ERROR coverage     1 of 2 items passed, 625 s
   ERROR power        0 of 1 items passed, 683 s
   ERROR ir           0 of 1 items passed, 683 s
   FAIL  record       15 of 16 items passed, 0 s
   SIGNOFF FAIL herbarium_dqp_1g1_vt (not signed off): 23 passed; failed: coverage, power, ir, goals, record; open: bench, mutants, gatesim; not applicable: antenna, levels, faults

Every layout check passed as in run 031 (setup +11.0 ps, hold +16.1 ps).
The goals check reports the two line-rate figures and ``power_mw`` as not
measured, since the sign-off command takes no figure from a run that
fails, although the run prints them; so their pending rows, written for a
figure below its bound, do not cover them, and the record check finds the
same five recorded figures unmeasured. Whether the command should take the
figures of a failing run was not settled here.

The coverage check counts nothing unless every run passes, and the power
estimate and the IR drop take their activity from this run on the final
netlist, so none of the three can be judged until the line rate is
repaired. CI leaves coverage out for that time. No power figure on the
defined workload exists yet.
