Trial synthesis and the queue count
===================================

The queue count ``QUEUES`` may lie anywhere from 48 to 96 and is set to come
nearest 50,000 cells at the first synthesis. The full RTL, with its macro
wrappers, BIST controller and clock gates, was synthesized at four values
with the project's synthesis script, each into a folder of its own::

   make synth QUEUES=64
   make synth QUEUES=48 FLOW_DIR=build/flow/q48
   make synth QUEUES=56 FLOW_DIR=build/flow/q56
   make synth QUEUES=80 FLOW_DIR=build/flow/q80

========  =======  =========  ==========================================
QUEUES    Cells    Registers  Area (um2, with 14,620 um2 of macros)
========  =======  =========  ==========================================
48        58,350   8,769      22,051.5
56        60,153   8,937      22,111.5
64        62,586   9,209      22,551.3
80        68,022   9,665      23,167.2
========  =======  =========  ==========================================

The counts include the 22 macros. Every value lies above 50,000, because
most of the logic does not scale with the queue count: the line register
and the line queue behind the crossbar (about 1,600 flip-flops), the 64-slot
table, the working registers of 32 consumers and the AW and W output
registers. ``QUEUES`` is therefore set to 48, the nearest, which gives a
queue depth of 40 (five rows a queue in each bank, 240 of 256 rows used).

What was not run: no count at 96, since the trend is monotonic from 48 to 80.
These counts come from the RTL as it stood before the registered ports and the
selector fixes of the first bench runs, so the frozen count is taken again at
RTL freeze.
