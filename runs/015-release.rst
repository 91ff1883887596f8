Release run of release 1.0
==========================

``signoff run signoff/herbarium_dqp.toml --release -j 8`` ran in the clone
of run 014 (commit 38f4ead), on the build that run 014 made. It took 36
minutes::

   SIGNOFF PASS herbarium_dqp: 30 passed; not applicable: frozen, antenna,
   levels, faults

The report marks the run as a release (``"release": true``), with no check
left out and nothing pending. Every figure equals run 014's, and the record
check found all 21 within 2% of ``runs/signoff.csv``. Commit 38f4ead carries
the annotated tag ``v1.0``.

Not applicable, with the sign-off command's reasons: ``frozen`` (the
configuration freezes nothing), ``antenna``
(the kit has no antenna rules), ``levels`` (no macro is a hardened block
with a GDS and no netlist) and ``faults`` (no project fault is listed).
