Seventh build: the batch partition's long route and the partitions' ECO route
============================================================================

This session carried on from the build folder of the rebuild (run record: Rebuild from an
empty build folder, the top against early partition views), whose batch partition stood at
its global route. Its detailed route ran again from the saved global route, and the slice's
ECO, which had never run on the present flow, ran beside it.

Batch partition: the route repeats exactly
------------------------------------------

The route ran at 10 threads where the rebuild's had run at 7, and its markers fell exactly as
before, iteration for iteration:

.. code-block:: text

   iteration   0       1       2      3    4    5   ...  22..29   30..  after 40
   markers     41,789  12,587  11,564 1,645 702  449 ...  6        3     2 (then stuck)

The limit of 40 iterations set in 1c55781 was not in effect. The flow gives
``DETAILED_ROUTE_END_ITERATION`` its own default of 64, so the fallback in the partition's
``DETAILED_ROUTE_ARGS`` never applied, and the log shows ``-droute_end_iter 64``. The limit
is now set on the variable itself (314f819). At 10 threads the first 40 iterations took
2 h 0 min (2 h 48 min at 7), and the passes after them that rip up every net in their tiles
took 29 to over 50 minutes each while two markers (M3 spacing to the VSS via stacks of the
rails) stood. The route was stopped in its 53rd iteration, 4 h 20 min in, to give the
slice's ECO and sign-off the machine, so the partition has no routed database, views or
sign-off in this build.

Partitions' ECO: the clock nets' non-default rules
--------------------------------------------------

The slice's ECO (``make eco-ray_slice``) added 24 hold buffers and one slew buffer and routed
68 changed nets again. Its route then stood at 190 markers from its second iteration to its
64th:

.. code-block:: text

   188 Metal Spacing on M1, 1 Short, 1 Lef58CutSpacingTable
     7  net:VSS net:clknet_0_u_result_queue.g_entry[1].entry_clk
     7  net:VSS net:clknet_0_u_cand_queue.g_entry[4].entry_clk
     7  net:VSS net:clknet_0_u_admission.u_side.g_entry[7].entry_clk
     5  net:VDD net:clknet_0_u_cand_queue.g_entry[2].entry_clk

Every marker lay between a clock net and a rail, on nets that the ECO had not changed. They
are the 60 nets that carry the tree's non-default rules (``CTS_NDR_*``, double width and
spacing) in the routed database. A second ECO that kept the routed database's access points
instead of clearing them gave the same 513 and 190 markers in its first two iterations, so
access points were not the cause. The ECO's route now takes the rules off every net before
it routes (0a7f353). The clock wires keep the shapes that they were routed with, and a net
without the rule is held to the deck's spacing, which is what sign-off's drc checks.
Revision B's ECO, which stood at 300 markers of the same kind for 60 passes, goes through
the same route.

.. code-block:: text

   slice ECO route                        iteration 0   iteration 1   end
   rules kept (0a7f353's parent)          513           190           190 after 64
   rules taken off (0a7f353)              326           1             1 after 64 (M2 short)
   rules off, the short's nets (31ae90f)  325           0             0 after 2

With the rules kept and without, the router stopped in its third pass on DRT-1231 at
``u_admission.u_busy.busy[122]$_DFF_P_/D``, a pin that the ECO did not touch, and the
route's retry freed the 536 nets around that cell and routed again. With the rules off, that
retry left one short on M2 between ``_15492_`` and ``net4095`` at (13.84, 117.29) um for 60
iterations. The two nets now lose their wires before the route with the nets that the ECO
changes (``ECO_REROUTE_NETS_ray_slice``, 31ae90f), and the route ended at 0 markers in its
second iteration, before the pass where DRT-1231 had stopped it.

Slice sign-off on the present flow
----------------------------------

``make signoff-ray_slice`` on that ECO variant (31ae90f) passed 27 checks, drc, lvs,
routing, electrical, clocks, gatesim, equivalence and IR drop among them, and failed on
slack and record:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.011985 ns (at least 0), u_cand_queue.read_ptr[2]$_SDFFE_PN0P_/QN
                 to u_admission.held_busy[1]$_DFF_P_/D; 2 of 15688 endpoints miss, by 0.01882 ns in all
   FAIL  record  cell_area_um2: 5644.5, recorded as 5846.3; wire_length_um: 2.8505e+05, recorded as 2.7224e+05
   hold at FF +8.0 ps, setup at TT +187.7 ps

The ECO had repaired that path to +3.0 ps before its route, with no setup margin, and the
route and extraction took 15 ps from it. A second ECO with a setup margin of 20 ps
(ec83fa0) repaired it to +20.6 ps before its route (8 endpoints under the margin), routed
to 0 markers, and read the same after the route: -12.3 ps on 3 endpoints in the final report
and in sign-off, with the same cell area. The margin therefore does not reach the cause,
which lies in the path's routed wires rather than its cells, and has not been read further.
The record fails because the present flow's figures differ from those recorded with the last
PASS (579fbac's flow), and a new record is written only with a PASS.

What failed or was not run
--------------------------

* The batch partition's detailed route was stopped before it ended, so its views, its
  sign-off, the top's ECOs and the top's sign-off did not run on this build. Whether
  iterations 53 to 64 would have cleared its last two markers is not known.
* No release run (``make signoff`` from an empty build folder) was started: its critical
  path, with the batch partition's route at about two hours at 10 threads, does not fit
  in a session beside the top's ECOs and sign-off.
* The slice's setup miss on ``u_cand_queue.read_ptr[2]`` to ``u_admission.held_busy[1]``
  (-12.3 ps at SS) is open; its routed path has not been compared with its estimate.
* Why the batch partition's route needs 41,789 markers' worth of repair in its first
  iteration (the sixth build on a 28,261 um2 outline needed 9 iterations and 57 minutes)
  has not been read beyond the marker counts.
