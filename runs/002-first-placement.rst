First placement at 1.0 GHz
==========================

The first placement took the full RTL at ``QUEUES`` = 64 through synthesis,
the floorplan, the power grid, scan swap, a first placement, stitching into
16 chains, and a timing-driven placement with repair (``make place``, four
threads, about 1.5 minutes). Timing is at SS in the functional mode with 5%
on-chip variation, 10% on the macros, 30 ps of setup uncertainty and ideal
clocks.

====================  =================================================
Item                  Result
====================  =================================================
Core                  162.108 x 259.470 um (die 166.428 x 263.790 um)
Cell area with scan   8,932.6 um2, plus 14,620.4 um2 of macros
Utilization           56.0% at the floorplan, 57.1% after placement
Cells                 68,115: 40,992 RVT, 17,455 LVT, 9,668 SLVT (14.2%)
Scan                  16 chains of 575 or 576 flip-flops, one lockup latch
Placement overflow    0.097 at the end of global placement
====================  =================================================

==============  ========  ========  =================
Path group      WNS (ps)  TNS (ps)  Failing endpoints
==============  ========  ========  =================
clk, other      -0.8      -0.8      1
lite_clk        0         0         0
bank to line    +73.8     0         0
ports           -16.0     -974      133
selector        +12.8     0         0
==============  ========  ========  =================

The worst paths by group::

   -16.0  21 levels  crd_ready -> u_context.g_consumer[12].tail_q[12]
    -0.8  22 levels  u_context.dirty[30] -> u_context.u_dynamic.u_ram/wd_in[28]
   +12.8  35 levels  u_burst.head[0] -> u_select.cand_bank[*]
   +73.8  11 levels  g_bank[0].u_bank.u_high.u_ram/rd_out[1] -> u_ring_writer.u_buffer_high.u_ram/wd_in[193]

Diagnosis. The placed design is inside the 50 ps target, but the worst
path starts at an input port: ``crd_ready`` reaches the consumers' tail
registers through retirement in the same cycle, so the credit interface is
not registered at its boundary as the plan requires. ``axi_awready`` had the
same fault in an earlier snapshot (17 levels into the slot count). The
selector path from the burst head to the candidate banks meets only with
SLVT cells and has 35 levels against the planned 20 to 25. The bank read
path, the plan's named risk, has 74 ps of slack with the BIST and bypass
multiplexers in place.

Fix that followed: the ready inputs of the AXI4 and credit interfaces go
into registers at the boundary (an output skid stage), and the burst head
path is shortened in the RTL.

The first trial of global routing, on an earlier placement, overflowed on 65
edges at the west edges of bank column 0 and of the line buffers. It was a
trial only and is not a flow stage yet.
