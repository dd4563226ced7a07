Placement of the rate-carrying RTL
==================================

After the changes for the sustained rate (record r03) both partitions grew and
were placed again from new outlines (``make place-ray_slice`` and
``make place-batch_partition``, outlines from ``floorplan.py --size`` on the
new synthesis).

Ray slice
---------

The slice (RTL of commit 7fe0cc8, unchanged since) has 35,034 cells after
synthesis against 29,917 before, mostly the deeper candidate queue. Its die
grew from 100.656 x 142.560 um to 100.656 x 159.840 um. It placed with room:

.. code-block:: text

   setup WNS 77.6 ps, TNS 0.0 ps
   hold WNS -7.5 ps (ideal clocks, before hold repair)
    77.6  15  u_cand_queue  u_admission  u_cand_queue.read_ptr[1] -> u_admission.held_op[55]/D
   utilization 50.9% (5476 um2 of cells in 10755 um2 of rows), target 54%
   scan flops 7350 in 16 chains of 450 to 460
   PASS vt_mix: SLVT 5.6% of cells, limit 32%

The worst path is now the admission's direct refill from the candidate queue,
which the rate needed.

Batch partition
---------------

The batch partition (RTL of commit dd3a34d) has 55,758 cells after synthesis
(51,240 without buffers and ties), and its die grew from 422.064 x 49.680 um
to 422.064 x 51.840 um. Placement repair stopped improving at

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    | Viol
    400 | ... | -165.015 |    -1829.6 |   -32349.4 |  586

and the run was stopped there. Before buffering, every one of the worst paths
runs from one slice's intake head to another's:

.. code-block:: text

   -1342.3  11  u_intake  u_intake  u_intake.head_valid[0] -> u_intake.head_valid[1]/D
   -1314.9  11  u_intake  u_intake  u_intake.head_valid[0] -> u_intake.g_slice[1].head[12]/D

The intake now takes one flush marker a cycle, the first at or after a
rotating slice, and no handle in that cycle. That is a priority chain over the
four slices' heads, and those heads stand under their own slices, across the
422 um width of the partition. The first RTL took every marker at once and
placed with +6.9 ps. The fix we would make next is to register the choice: a
small marker queue inside the partition takes every marker head at once, as
before, and the search then serves one marker at a time, so no intake head
waits on another slice's head in the same cycle. This was not done in this
run, and the batch partition misses the trial target of -59 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Setup WNS at placement (ps)
     - Target (ps)
   * - ``ray_slice``
     - 35,034
     - +77.6
     - -59
   * - ``batch_partition``
     - 55,758
     - -165 after repair, stopped
     - -59
