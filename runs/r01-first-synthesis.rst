First synthesis of every level
==============================

The first complete RTL (commit 613ebb1) was synthesized at every level with
the flow's synthesis (Yosys with the ABC speed script, SS libraries, LVT, RVT
and SLVT cells, DFFHQx4 barred so that flops map to DFFHQN), and with a quick
Yosys mapping onto RVT cells for comparison.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow synthesis, cells
     - Cell area (um2)
     - Quick mapping, cells
     - Flops
     - Plan
   * - ``ray_slice``
     - 29,917
     - 3,906 (8,400 with macros)
     - 23,690
     - 5,767
     - 21,000
   * - ``batch_partition``
     - 53,517
     - 8,366
     - 44,567
     - 15,885
     - 19,000
   * - ``hit_scheduler`` own logic
     - 14,087
     - not separated
     - 10,590
     - 4,571
     - 12,000

The slice came out 42% above its estimate. The largest items are the
candidate receiving queue (whole cycle slots of five operations), the side
buffer (about 780 flops) and the busy mask (1,024 flops), which replaced the
planned busy count so that the slot is known when the insert enters the
pipeline. The batch partition is 2.8 times its estimate: the ready queue alone
is 6,144 flops with 592 clock gates, and the dispatch storage and gather
response buffers add about 9,000 flops. The planned sizes in the specification
are taken from these counts. The locked planned sizes (42,000, 38,000 and
24,000 cells) allow 1.5 times that in the synthesized netlist.

Later RTL changes for the rate (run record: Sustained rate) raised the counts to 35,034 cells
for the slice and 63,803 for the batch partition (58,415 without buffers and
tie cells), which is above the 57,000 that the batch partition's bound allows.
That is listed in signoff/pending.
