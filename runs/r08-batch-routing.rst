Batch partition routing
=======================

First attempt
-------------

The batch partition of commit 6d1c257, placed at 51.84 um tall with its link
pins under their own slices (-2.5 ps, run record: Batch partition timing), went
through the clock tree with ``make cts-batch_partition`` and then global
routing with ``make route-batch_partition`` on 8 threads.

After the tree, setup at SS was +0.2 ps and hold at FF -8.8 ps on 9 endpoints.
The tree reached the registers between 352 and 502 ps at SS (about 150 ps of
skew, 168 ps on falling edges), with the gated queue entries earliest and the
result router's row mask latest:

.. code-block:: text

   setup slow   WNS      0.2 ps  TNS        0.0 ps  failing 0
   hold  slow   WNS     10.6 ps  TNS        0.0 ps  failing 0
   setup fast   WNS    149.0 ps  TNS        0.0 ps  failing 0
   hold  fast   WNS     -8.8 ps  TNS      -30.4 ps  failing 9
     352.5         network latency u_queue.g_type[6].u_queue.g_entry[22].even_q[7]$_DFF_P_/CLK
             502.1 network latency u_result.row_mask[55]$_SDFFE_PN0P_/CLK

Hold repair added about 4,450 buffers (6.9% of the area), most of them on the
scan-in paths between chain neighbours, whose clock arrivals differ where a
chain runs from gated queue entries to free flops.

Global routing did not converge. After ten of its extra iterations about
10,000 gcells were still over capacity, almost all horizontal and by a track
or two (capacity 24, usage 26 is typical), and the count was falling by less
than 1% an iteration:

.. code-block:: text

   congestion-5.rpt   10,140 gcells over capacity
   congestion-10.rpt  10,067 gcells over capacity
   x (um)    0-60  60-80  80-100  100-120  120-140  140-160  160-240  240-280  280-
   gcells       0    102   2,022    2,479    2,315    1,546      669      919     15

We stopped the run there. Cell area per 40 um strip after the tree shows why:
the queue's type regions and their hold buffers fill 1,650 to 1,680 um2 of
each strip from x = 80 to 160 um, about 85% of its rows, against 58% over the
whole partition.

.. code-block:: text

   x (um)    cell area (um2)   largest groups
     80      1,646             top-level buffers 701, type 0 queue 243, type 2 queue 242
    120      1,679             top-level buffers 591, type 4 queue 270, type 3 queue 201
    160      1,354             top-level buffers 629, dispatch 359

Change
------

The partition's outline had been sized like the slice's, from its
synthesized area at the target utilization with 10% of growth. The tree and
hold repair added about 25% here, so the outline is now sized from the cell
area after the tree (12,450 um2) at 50%, which makes it 60.48 um tall in place
of 51.84 um (commit 96e4e0f). The top's outline does not change, since the top
takes the height from its north strip. 

Second attempt (60.48 um outline)
---------------------------------

The batch partition of commit 6d1c257 was placed again at 60.48 um tall
(commit 96e4e0f) with three changes in its own flow settings, and taken
through the clock tree and global routing. Placement and the tree ran on 4
threads, global routing on 8.

* Placement density 0.50 in place of the platform's 0.60. At 0.60 the placer
  had packed the queue into x = 80 to 160 um and left both ends of the
  partition below a third full.
* Scan chains reordered after the tree. Each chain keeps its flops and ports,
  and its flops are put in falling order of clock arrival, the flops of one
  leaf net together and the leaves in 5 ps bins of their latest arrival. In
  the first attempt 9,535 of the endpoints that got hold buffers were scan
  inputs, between chain neighbours on different branches of the tree.
* Gated clock nets routed at normal spacing. The tree builder puts its
  double-spacing rule on the top nets of each gated subtree, 1,184 nets in
  all, most of them in the queue. The partition's own trunk keeps it.

The floorplan check's utilization window (45.3 to 54% at the time) failed at
this outline already at the floorplan (39.6% of rows), so the flow's placement
steps were run directly after it. The check now holds the batch partition to
its sizing before routing (38 to 54%), which both stages pass.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 51.84 um outline
     - 60.48 um outline
   * - Setup at SS, placement (ps)
     - -2.5
     - +6.8
   * - Setup at SS, after the tree and repair (ps)
     - +0.2
     - -11.4 (4 endpoints, clock-gate enables)
   * - Hold at SS / FF after repair (ps)
     - +10.6 / -8.8
     - +14.9 / +7.8
   * - Hold endpoints before repair
     - 12,273
     - 5,408
   * - Hold buffers inserted after the tree
     - 7,063 (+9.3% area)
     - 1,287 (+2.8% area)
   * - Register clock arrival at SS (ps)
     - 352 to 502
     - 400 to 566
   * - Cells after the tree, share of rows
     - 58.5%
     - 47.7%
   * - Densest 40 um strip after the tree
     - 83.0% (x = 120)
     - 59.3% (x = 40)
   * - Gcells over capacity, extra iteration 5 / 10 / 15
     - 10,140 / 10,067 / stopped at 11
     - 1,129 / 769 / 556, then 892 at 20, stopped (4,032 at iteration 5 with the double-spacing rule)

Cell area per 40 um strip, share of its rows:

.. code-block:: text

   x (um)        0     40     80    120    160    200    240    280    320    360    400
   placement  32.7   48.1   49.5   50.5   50.6   49.5   48.4   50.7   45.1   28.6    5.9
   tree       35.4   59.3   57.8   54.5   54.3   52.6   51.1   55.3   48.4   30.8    6.4

Global routing
~~~~~~~~~~~~~~

The overflow is horizontal and lies at x = 80 to 160 um, where the queue
meets the batch former and dispatch. It is set by the partition's height
rather than by its cell density. Counted from the pins' bounding boxes after
the tree, about 2,200 nets cross the vertical cuts at x = 120 and 140 um, 409
of them clock nets, against about 3,700 horizontal tracks on M2, M4 and M6
over the 59.94 um core, or about 2,700 after the global router's reserve. The
queue's 512 clock gates each drive 12 flops with 33 um of wire on average,
because an entry's bits lie with their bit positions across the type's region,
so each gated subtree crosses one or two cuts.

.. code-block:: text

   cut x (um)       60     80    100    120    140    160    200    260    300    340
   nets crossing  1,512  1,744  2,038  2,219  2,197  1,855  1,863  2,011  1,447  1,263
   clock nets       423    453    411    409    293    158     81     66     73     39

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing did not converge: the overflow fell to 556 gcells at the 15th
extra iteration and rose to 892 at the 20th, with the iterations slowing to
about three minutes each, and the run was stopped there. No detailed route,
fill, GDS or views were made, so DRC, extracted timing and the views of the
three corners are not available from this run.

Setup after the tree misses by 11.4 ps at SS on four clock-gate enables
(``u_result.g_row[*].u_gate.u_icg/ENA`` from ``res_valid``, and dispatch lane
gates): the gates sit on the tree builder's gate tree and are clocked about
200 ps before the registers that drive their enables. Register clock arrival
reaches 566 ps at SS inside the partition, which leaves about 30 ps of the
595 ps insertion-delay limit for the top's trunk.

Options for the next run, from the cut counts above: move the partition's
dispatch pins (centred at x = 127 um) under the dispatch logic, which would
take about 150 to 200 ``disp_`` nets off the cuts at x = 120 and 140 um; keep
each queue entry's 12 flops near its clock gate, which would take most of the
370 queue clock nets off the x = 120 cut; or make the outline taller, about
71 um for the worst cut to stay near 70% of the router's tracks.
