Whole sign-off of the closure layout, before the record
=======================================================

``make signoff`` ran on a fresh clone of commit b8c9c94 (the layout of run
011) to find what the closure fixes broke outside timing. It stopped in
``make cases``: the tapped capture case expected its failure message with
the fault net's name, ``_092_``, which synthesis now calls ``_095_``::

   case capture_fault_net_tapped: NOT SHOWN: no line with 'capture_faults: ERROR
   g_bank[5].u_bank.u_high.u_ram addr_in[3]: fault net g_bank[5].u_bank.u_high._092_
   reaches u_regs.stage_mask[35]$_DFFE_PP_ D past the read-data multiplexer'

The case now expects the message without the net's own name (commit
c88b1c8). With that case file, the rest of ``make cases`` and the sign-off
command ran in the same clone::

   SIGNOFF FAIL herbarium_dqp (not signed off): 29 passed; failed: record;
   not applicable: frozen, antenna, levels, faults

Every check passed but the record: ``excepted_endpoints`` fell from 9,522
to 9,084, more than the 2% that the record allows, because the fixes moved
registers out of the reach of the reset path exceptions. The rebuilt check
(4 views) and the die-area goal passed. The run is not a sign-off, and it
predates the context read fix of commit 1be25b7, which changed the RTL
again; run 013 records the final layout.

==============================  ===================  ===================
Figure                          runs/signoff.csv     This run
==============================  ===================  ===================
Cells after synthesis           60,063               60,545
Cell area                       9,532.2 um2          9,544.3 um2
Setup, SS                       +23.0 ps             +22.6 ps
Hold, FF                        +12.0 ps             +13.4 ps
Power (estimate)                114.2 mW             114.4 mW
Excepted endpoints              9,522                9,084
==============================  ===================  ===================
