Placement of the rate-carrying RTL
==================================

After the changes for the sustained rate (run record: Sustained rate) both partitions grew and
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
rotating slice, and no handle in that cycle, which is a priority chain over the
four slices' heads standing under their own slices across the 422 um width.

A second placement of the same RTL with repair run to its end (wirelength-driven
global placement, as the partition's configuration sets with its reason) ended
at -209.9 ps, TNS -17.5 ns, with these path classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Cells
     - Slack (ps)
   * - Reset
     - ``rst_n`` to ``u_queue.beat_lane_valid[0]``
     - 12
     - -209.9
   * - Output link
     - ``u_gather.gather_req_row[29]`` to its port
     - 5
     - -110.9
   * - Input link
     - ``ready_row[11]`` to ``u_intake.g_slice[1].head[7]``
     - 
     - -68.1
   * - Intake
     - ``u_intake.head_valid[0]`` to ``u_intake.g_slice[0].head[10]``
     - 
     - -26.3

The reset reaches about 6,000 synchronous-reset flops across the whole
partition in one cycle with the same 600 ps outside budget as data. The
changes we would make next, in order: a local reset pipeline inside the batch
partition (registered copies per unit), dedicated output flops for the link
ports whose flop also feeds internal logic, and a marker queue in the intake
that takes every marker at once and searches one at a time. None was made in
this run, and the batch partition misses the trial target of -59 ps. The first
RTL had placed with +6.9 ps on the same kind of floorplan, so placement
variation in this thin shape is also large.

A third placement of the same RTL with the slice placed again at the same time
gave +100.2 ps for the slice.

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
     - -165 after repair (stopped); -209.9 with repair run to its end
     - -59
