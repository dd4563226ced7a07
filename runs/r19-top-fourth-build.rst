Top, fourth build of both revisions: grid halo, port buffers at placement, repair margins
=========================================================================================

Both revisions were built again from the top's synthesis, against the routed views of the
slice (its ECO variant) and of the batch partition's fourth route (``build/batch_partition/
abstract``, inside insertion 404.7 ps), with ``make final-top-A TOP_CORES=6`` and ``make
grt-top-B TOP_CORES=4`` then ``make final-top-B TOP_CORES=6`` at commit 815298a. The batch
partition's fifth build (run record: Batch partition, fifth build) was routed beside them and
hands the top views with an inside insertion of 429.7 ps. Three changes:

* The top's own grid ends 0.54 um from the partitions, inside the rows' 1.08 um halo
  (``grid_halo_y`` in ``floorplan.py``). A's third build had a VSS drop of 49.7% at a buffer in
  the first row above slice 2. A probe (pdngen on A's floorplan database, then a count of the
  M2 to M3 vias along every rail, in scratch scripts that were not kept) found two rails without a via to the M5 straps over 437 um (VSS at
  y = 244.08 um above the slices and at 73.44 um above the batch partition), since the VSS
  straps stopped at the next VSS rail inside the grid. With the grid's halo at 0.54 um no rail
  has such a gap, and the rest of the mesh moved by at most 0.08 um.
* The port buffers take their sizes at placement, before the repair, from their partition
  pins' loads (``port_buffer_size.tcl`` from ``place_repair.tcl``):

  .. code-block:: text

     [INFO FLW-0983] port buffers: 47 to BUFx6f (over 10 fF), 174 to BUFx4f (over 5 fF)

* Repair aims above the limits by the gap that A's third build showed after extraction: hold
  40 ps (was 15), slew 20% and capacitance 10% under their limits.

Hold margin
-----------

The 40 ps hold margin cost far more than the crossings it was meant for:

.. code-block:: text

                           tree: endpoints / buffers    global route: endpoints / buffers
   A, third build (15 ps)            4,766 / 3,616                  not recorded / 1,672
   A, fourth build (40 ps)           7,183 / 17,034                        3,597 / 2,236
   B, fourth build (40 ps)           7,257 / 16,850                        3,246 / 5,968

Nearly every scan link and port input of the top took a buffer at the tree. The routed hold
misses of the third build were six endpoints on crossings between clock taps, where the
trunk's wires extract slower than their estimate. They are better repaired on the routed
database than by a margin on every endpoint.

A's global route
----------------

A's global route stopped after its hold repair. The main route had ended without overflow;
the incremental route after the repair, with 2,236 new buffers and up to 28.5 um of
legalization displacement, left six gcells one to three tracks over at the corner where slice
3 and the batch partition meet the collector's column (x = 434.9 to 436.1 um, y = 71.3 to
83.8 um), and the stage stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Letting the incremental route keep its overflow (as the main route does) moved the failure to
the parasitics estimate after the antenna repair (``EST-0005``, no routes), and the router
still reported routes, so a whole route after it was never taken. Both attempts took about
55 minutes each, most of it the hold repair (2,437 s), and neither change was kept. A stays at
its third build in this round. Its whole sign-off ran again on that build with the new
``[[allow]]`` and ``[[crossing]]`` entries and the fifth build's batch views.

B's global route ended without overflow (its repair left 0 overflow in each incremental
route):

.. code-block:: text

   B, tree:          worst setup -32.4 ps, hold -10.3 ps (after 16,850 hold buffers)
   B, global route:  0 overflow (16.1% of the resources used)
                     setup -48.3 ps at u_batch/disp_ready (11 endpoints, through the batch
                     partition's view of the fourth route)

B's detailed route and GDS
--------------------------

``make final-top-B TOP_CORES=6`` (from B's global route of commit 815298a, passed to make as
up to date with ``-o``, since only the global-route script's later, reverted edits were newer)
routed B in seven iterations, 2 hours 18 minutes on 6 threads (11.8 GB at its peak), beside
the batch partition's sign-off and A's:

.. code-block:: text

   iteration     0      1      2    3   4   5   6
   markers   8,925  1,362  1,095   26   2   2   0
   finish report_worst_slack   worst slack max -13.41   (tns max -27.09)

On A's third build against B's fourth, ``make check-top-revisions`` passes (362 north, 1,096
south and 372 west pins at the same coordinates, 89 east pins in order) and ``make
strip-check`` finds nothing of B in the strip. B's whole sign-off was started after its GDS
and had not finished when this was written.

What we would fix first
-----------------------

* Hold margin back to 15 ps, and the clock-tap crossings repaired on the routed database by
  the top's ECO.
* A built again with that margin, against the batch partition's routed views.
* The top's clock balance judged at FF as well as SS, for the port skew at FF.
