Release 1.4: make signoff of five levels on one commit, whole
=============================================================

Design review row I3 asks for release 1.4's clean ``make signoff`` to hold
one commit from start to end, with its five configurations in about four
and a half hours on this machine, measured. Run 030's attempts did not
end. This run made it on commit 0954bf3, on a fresh clone of main with an
empty build folder of its own, with
``make signoff SIGNOFF_OPTIONS=--release``, ``TMPDIR=/tmp`` and
``QT_QPA_PLATFORM=offscreen``; the machine's used memory was sampled every
minute. The machine was another new one of the same kind (15 cores,
47 GB).

Schedule
--------

Commit 0954bf3 changed ``make signoff`` before the run: release 1.4's
sign-off run now starts 8 minutes into the first round, as the second run
of each pair does, so that its testbench builds do not overlap the first
builds of the five levels' own checks, which together took the machine to
44.4 GB of 47 in run 030. Nothing else changed from run 030's third
attempt (commit bbd289d) but docs and records.

Attempt 1: stopped, the locked limits not compared
--------------------------------------------------

The first attempt, started at 02:29:20, cloned main into a folder that had
no copy of the specification's locked limits beside it. Its layouts came
out bit for bit and its first round passed whole, but release 1.4's
sign-off run reported its ``lock`` check as not applicable ("nothing was
compared"), 30 passed where run 029 and run 030 had 31. A sign-off whose
limits were not compared with the locked ones does not meet row I3, so the
attempt was stopped at 03:51, in the second round, and run again from the
start in a clone beside the locked limits. Its first round's memory
peaked at about 21 GB; the second round's two sign-off runs took it to
33 GB.

Attempt 2: commit 0954bf3, exit status 0
----------------------------------------

Started at 03:51:57 on a new clone and an emptied build folder.

- ``make`` rebuilt the five layouts bit for bit, with the same DEF SHA-256
  prefixes as runs 026 to 030, and their views and pictures, by 04:18:41
  (27 minutes):

  =======  ==========  ====================
  Release  Level       DEF SHA-256 prefix
  =======  ==========  ====================
  1.0      base        365006676b2bfe36
  1.1      ECO 1       6c24263d7cb31f1d
  1.2      grade       68bbe21e8e7992f4
  1.3      ECO 2       456eaba9c7d222da
  1.4      VT swap     ee51641496a27d05
  =======  ==========  ====================

- First round, 04:18 to about 04:59: every own check of the five levels
  passed on its routed netlist, and all 87 bad inputs failed as expected.
  Release 1.4's sign-off run, started 8 minutes in, gave SIGNOFF PASS with
  the release bars, 31 checks passed, the locked limits compared
  (``lock``: 2 of 2 items), ending at 04:58:49.
- Second round: release 1.0's run ended at 05:36:11 and ECO 1's, started
  8 minutes late, at 05:39:43; both SIGNOFF PASS with the release bars.
- Third round: the grade's run ended at 06:09:49 and ECO 2's, started 8
  minutes late, at 06:22:54; both SIGNOFF PASS with the release bars.
- The run ended at 06:23:06 with exit status 0, after 2 hours 31 minutes.
  Every sign-off run compared the locked limits and passed them.

=======  ======================  ======  ==========  =========  ==========
Release  Configuration           Checks  Setup (ps)  Hold (ps)  Power (mW)
=======  ======================  ======  ==========  =========  ==========
1.0      herbarium_dqp           30      +44.7       +15.7      114.72
1.1      herbarium_dqp_eco1      31      +43.7       +15.7      114.72
1.2      herbarium_dqp_1g1       31      +22.7       +15.3      126.19
1.3      herbarium_dqp_1g1_eco2  31      +23.5       +15.3      126.19
1.4      herbarium_dqp_1g1_vt    31      +11.0       +16.1      125.85
=======  ======================  ======  ==========  =========  ==========

The verdict lines of the run's log, in the order in which they came::

   SIGNOFF PASS herbarium_dqp_1g1_vt: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS herbarium_dqp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS herbarium_dqp_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS herbarium_dqp_1g1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS herbarium_dqp_1g1_eco2: 31 passed; not applicable: antenna, levels, faults

Checks are those that passed; the rest were not applicable (antenna: the
kit has no antenna rules; levels and faults: none listed; frozen, for
release 1.0, which starts from no earlier layout). Power is the sustained
workload at TT and rests on the abstract SRAM models, so it is an
estimate.

The three equivalence bad inputs, each a level's routed netlist against
release 1.1's RTL, ended this time with no answer (ECO 1 and ECO 2) and
NOT EQUAL (release 1.4), where run 030's third attempt had given no
answer, NOT EQUAL and no answer: the verdict changes from run to run, as
run 030 found, and each case's present form (the check does not prove,
and a simulation run made paired registers differ) holds either way. The
stricter forms, ``make equivalence-eco2-cases-strict`` and
``make equivalence-vt-cases-strict``, stay listed misses outside
``make signoff``.

Memory
------

The machine's used memory peaked at 25.1 GB of 47 in the first round (at
04:29, release 1.4's sign-off run in its first minutes beside the own
checks), against 44.4 GB in run 030's third attempt without the
stagger, and at 36.3 GB in the whole run (05:09, release 1.0's and ECO 1's
sign-off runs side by side). One run's samples, taken once a minute, can
miss a shorter peak.

Time
----

``make signoff`` took 2 hours 31 minutes on this machine: 27 minutes of ``make``, about
40 minutes of the first round and about 41 of the second, and 43 of the
third. That is within the four and a half hours that row I3 asks for.
The run was measured once; on the slower machine of runs 026 to 029 one
sign-off run took 62 to 73 minutes, so a run there would take longer.
