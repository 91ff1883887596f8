Sign-off timing of the frozen layout
====================================

The layout of run 006 went through the sign-off command's slack,
electrical and power checks (``signoff run signoff/herbarium_dqp.toml
--only slack,electrical,clocks,ir,power -j 4``), with parasitics extracted
afresh, in all three modes at the slow, typical and fast corners. The pending
list still held the setup rows of run 004, so the slack check reported::

   FAIL  slack        63 of 65 items passed, 990 s
           fail pending/setup/func/SS: nothing fails under the pending row
           herbarium_dqp:slack:setup/func/SS: remove the row
           fail pending/setup/mbist/SS: nothing fails under the pending row
   PASS  electrical   19 of 19 items passed, 988 s
   PASS  power        4 of 4 items passed, 959 s

Every timing item passed; the two failures are the stale rows, now removed.
Worst slack from the check's reports:

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +23.0       +42.3
func    TT      +138.7      +22.9
func    FF      +196.6      +12.0
mbist   SS      +23.0       +42.3
mbist   TT      +138.7      +22.9
mbist   FF      +196.6      +12.0
shift   SS      +4,553      +42.7
shift   FF      +4,757      +17.0
======  ======  ==========  =========

Before, in run 004: setup -49.2 ps at SS in func and mbist, with 547 and 502
endpoints failing. The flow's own report gave +21.1 ps for the same layout,
2 ps from the sign-off figure.

The ir and clocks checks of this run had not finished when this record was
written; the drop figures of run 006 come from an earlier partial run on the
same grid. DRC, LVS, gate simulation, mutants and the rest of a whole
sign-off were not run on this layout.
