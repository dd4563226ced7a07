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
takes the height from its north strip. The next run also orders the scan
chains and builds the tree so that fewer hold buffers are needed; its results
follow below once it has run.
