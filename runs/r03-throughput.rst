Sustained rate
==============

The bench's workload run measures candidates taken on ``cand_`` per 1,000 core
cycles with traversal offering a beat whenever ``cand_ready`` is high. The goal
is 1,500.

Cause
-----

The first complete RTL gave 1,363 (commit 68c65fe, bench seed 1). A probe bound
into each slice's admission (a bind-only module kept under build/, not in the
repository) showed that the update pipeline issued in only 70% of the cycles,
and that the held register was empty for a third of them while candidates
waited at the top:

.. code-block:: text

   PROBE dut.u_slice0.u_admission cycles 9889 issue 6813 result_go 2543 held_go 4233
         park 86 credit_stall 763 token_out 501 result_wait 1101 held_empty 3442

Further probes traced three causes. Every flush marker closed the partial
batch of all eight types, so batches carried about 9 lanes, the batch
partition's intake stopped behind closed buffers (2,300 to 2,980 cycles of
10,000 per slice, 95% of them for that reason) and the slices ran out of
``ready_`` credits. The top issues a candidate beat only when every slice it
touches has a credit, and 4 credits could not cover the 5-cycle loop. The
admission lost a cycle when refilling its held register.

Fix
---

A flush marker now closes only the filling buffers that hold a handle of the
blocked ray (the interface was changed to say so), the slices take 8 candidate
credits, and the admission refills the held register straight from the queue.

.. list-table::
   :header-rows: 1

   * - Variant
     - Workload, seed 1
     - Workload, seed 11
     - Lanes a batch
   * - First RTL
     - 1,363
     - 1,381
     - 11.0
   * - Park fix (commit 6e73745)
     - 1,346
     - 1,366
     - 9.0
   * - Targeted flush, 4 credits
     - 1,447
     - 1,437
     - 16.9
   * - Targeted flush, 8 credits, refill (commit 7fe0cc8)
     - 1,554
     - 1,535
     - 17.4

The same changes with ``PENDING`` at 6 and 7 gave 1,475 and 1,477, and 1,478
and 1,550, so ``PENDING`` stays at 8 (specification, Sizing of PENDING).

Cost and what is open
---------------------

The search of the eight filling buffers costs about 9,800 cells in the batch
partition and the deeper candidate queue about 3,200 a slice. The batch
partition then exceeds its cell bound (run record: First synthesis of every level). The single-type run gives
1,687, and every bench run passes. Traffic with many long rays still releases
partial batches of about 17 lanes.
