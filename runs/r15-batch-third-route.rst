Batch partition, third detailed route
=====================================

The machine was replaced, so the batch partition was built again from synthesis with
``make route-batch_partition PARTITION_CORES=8`` at commit 82302a9 (RTL of the freeze, the
partition's flow of c3cc877: placement density 0.42, M2 global-route reserve 0.40, the
reserves read again at global route). Synthesis to global route took about 40 minutes.

Global route
------------

The global route repeated the figures given in commit c3cc877 exactly (the same wirelength and
layer usage), which shows that the stages up to it rebuild as committed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              525977        285249           54.23%             0 /  0 /  0
   M3              968548        406538           41.97%             0 /  0 /  0
   M4              845278        507182           60.00%             0 /  0 /  0
   M5              714856        111125           15.55%             0 /  0 /  0
   M6              589722        305935           51.88%             0 /  0 /  0
   Total          3644381       1616029           44.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1087855 um

Detailed route
--------------

The first iteration took 40 minutes on 8 threads (27.7 GB at its peak) and left 32,793
markers, 7,400 fewer than the previous build's first iteration (40,428, run record: Batch
partition to GDS):

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    399      0    172      0    239      0
   EOL                  0      0   1651      0    356      0    335      0     25      0      0
   Metal Spacing      147      0    725      0   1810      0   1029      0     46      0     25
   Recheck             24      0   4115      0   2639      0    891      0    209      0     54
   Short                0      1   2633    131    840     29   1596     23     80     29    488
   eolKeepOut           0      0   8913      0   1158      0   1852      0    111      0     18

The route held 28.9 GB. With the slice's detailed route (13.6 GB) and the top's two global
routes beside it, the machine's 47 GB ran short twice, and the route was paused (SIGSTOP) for about 20 minutes
in all until memory came back. At the previous build's pace (12,003 markers
after the second iteration and 11,008 at 60% of the third, about an hour an iteration) it
would not have converged in the hours left, while it kept the slice's ECO and both revisions
of the top from routing. It was therefore stopped after 1 hour 33 minutes, in its second
iteration, and no routed database, GDS, views or sign-off run of the batch partition came of
this rebuild.

What we would fix first
-----------------------

Half of the first iteration's markers are on M2 (18,037 of 32,793), most of them end-of-line
keep-out, and the horizontal layers carry the most at global route (M4 60%, M2 54%, M6 52%,
against M3 42% and M5 16%). The partition is 422 um wide and 67 um tall, so most of its nets
run east and west. Before another whole route, ``make route-probe-batch_partition`` (new with
this rebuild) runs the first iteration alone in a flow variant of its own, writes the
router's marker report and summarizes it by type, layer, tile, cell and net
(``scripts/drc_markers.py``), so that a change to the partition's placement or reserves can
be judged on where the markers lie. It was not run with this rebuild, for lack of memory beside
the other routes.
