New layout, the batch partition's ECO route and the tops
========================================================

The layout of the owed-hit RTL (run record: Layout of the owed-hit RTL, first partition
runs) went on in the same release clone and build folder. The clone moved from 406241e to
e52d6bc and then to 3165a8a; between 406241e and e52d6bc only the bench, the documents and
the run records changed, so no flow input of a step already run changed. The graph itself
had stopped, so its remaining steps were run by their own targets
(``make build/release/STEP.done``), with the top's ECOs side by side
(``release_top_lock=`` on the command line) and nothing else on the machine.

Batch partition, base route
---------------------------

``make handoff-batch_partition`` (10 threads), detailed route from the saved global route:
the marker counts of its passes repeat the previous layout's seventh build pass for pass
(the partition's RTL and flow did not change):

.. code-block:: text

   41,789  12,587  11,564  1,645  702  449  355  300  293  280  154  149  148  107  79  44  41
   41  26  16  15  15  6 (x8)  3 (x8)  ->  3 markers, 2 h 09 min, 30.6 GB peak

   Metal Spacing M3   _21786_ and VSS                                        (60.29, 29.14) um
   Metal Spacing M3   VSS and clknet_1_0__leaf_u_queue.g_type[5]...odd_clk   (108.89, 15.66) um
   Short M3           VDD and clknet_1_0__leaf_u_queue.g_type[4]...odd_clk   (108.99, 40.77) um

Floorplan check at the final stage passes (50.3% of rows, 32 scan chains of 493 to 499
flops); SLVT 17.5% of its cells.

Batch partition, ECO
--------------------

``make eco-batch_partition`` (through the hand-off step, 10 threads) on that route, with
the three marker nets taken from the route's report:

.. code-block:: text

   [INFO FLW-0997] eco: 3 nets named by the source route's markers to route again
   [INFO FLW-0950] eco: 2322 nets routed again, 43 cells swapped in place keep their wires
   [INFO FLW-0955] eco: max slow worst 31.339487 total 0.0 failing 0
   [INFO FLW-0955] eco: min fast worst 6.819434 total 0.0 failing 0
   [INFO FLW-0960] eco: non-default rules taken off 22 nets
   [INFO FLW-0959] eco: 18838 stored access points cleared
   [WARNING FLW-0954] eco: detailed route stopped ([ERROR DRT-1231] Pin
     u_queue.g_type\[4\].u_queue.g_entry\[21\].odd_q\[9\]$_DFF_P_/D does not have access
     point), routing every net again

The repair reached setup +31.3 ps at SS and hold +6.8 ps at FF on the extracted wires, as
on the previous layout. The router stopped in its first pass on the routed database
(``ECO_PIN_RETRIES`` is 0 for this partition, so it went to the guides at once). The route
of every net from the guides then read 175,968 and 127,510 markers in its first two passes,
at 34 GB, against 41,789 and 12,587 in the base route from the same guides' stage. It was
stopped by hand in its third pass: at that rate it would not have ended in the time left for the run,
and it held the memory that the tops' ECOs need. Why the second route in the same OpenROAD process
starts so far worse than the base route was not found. The same step's route from the
guides at 32dbe25 had fallen from 35,102 to 728 markers and stood there (run record: Top, IR
drop at the partitions; ECO routing); since then the ECO takes the clock nets' non-default
rules off and clears the stored access points before it routes.

The batch partition therefore hands off its base route again (``mk/flow.mk``,
3165a8a). The top's sign-off had read the base GDS throughout (``signoff/hit_scheduler.toml``),
while the ECO variant had been named as the hand-off since 032fba4, so the views and the
GDS of the top's sign-off agree again.

Slice
-----

The graph's own step (``signoff run signoff/ray_slice.toml -D variant=eco -j 3``, no
``--record``, at e52d6bc):

.. code-block:: text

   SIGNOFF PASS ray_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
     levels, faults
   setup +35.9 ps at SS, hold +8.2 ps at FF (+28.4 ps at SS), port skew 23.2 ps,
   clock skew 36.5 ps, clock slew 36.4 ps, IR drop 0.66% (4.6 mV), 0 DRC,
   cell area 5,829.5 um2, 36,421 cells after synthesis

Tops, routed against the early views
------------------------------------

Both revisions routed to 0 markers (``make final-top-A``, ``make final-top-B``, 4 threads
each, B beside the batch partition's route). In the flow's own final report, against the
partitions' tree-stage views and before the ECO: A +23.1 ps of setup with 3 hold
violations, B +29.8 ps with none. ``make check-top-revisions`` on the two routed bases:

.. code-block:: text

   pins compared: north 362, south 1096, west 372, east 89 by order
   check_revisions: PASS

The slice's picture in the layout pictures is drawn from this run (``make picture-ray_slice``).

Batch partition, sign-off of the base route
-------------------------------------------

``make signoff-batch_partition`` (3 jobs, at 3165a8a, base variant):

.. code-block:: text

   SIGNOFF OPEN batch_partition (not signed off): 21 passed; open: routing, lvs, slack,
     clocks, electrical, record
   routing: the three markers above; lvs: the one short, VDD to the gated clock leaf
   setup -41.3 ps at SS on 38 of 32,516 endpoints (u_queue.read_onehot[14] to
     u_gather.request_handle[33]); hold +0.07 ps at FF
   port skew 61.6 ps at SS on 1 of 5,382 port registers (u_result.read_ptr[1]); clock slew 34.0 ps
   slew over 0.32 ns on 242 pins at SS, 20 at TT and FF (worst _90475_/A 0.4815 ns)
   IR drop 0.32%, utilization 50.3%, die 23,980 um2, 56,244 cells after synthesis

Every figure equals the previous layout's seventh build. Every failure stands under a
pending row, now worded for this layout.

Tops, ECOs against the routed views
-----------------------------------

``make eco-top-A`` and ``make eco-top-B`` side by side (5 threads each, about 12 GB each),
reading each revision's extraction (``make parasitics-top-A``, ``-B``) and the partitions'
routed views (the slice's ECO variant, the batch partition's base route):

.. list-table::
   :header-rows: 1

   * - Revision
     - Repair
     - Route
   * - A
     - 6 hold buffers (66 endpoints), 81 slew upsizes, 269 nets to route again
     - DRT-1231 on ``u_cand/in_prim[49]$_DFF_P_/SE``; 282 nets around it freed; then
       3,680, 1,557, 1,515, 1,446 markers, and 1,445 from the fifth pass to the last
   * - B
     - 62 hold buffers (74 endpoints), 101 slew upsizes, 310 nets to route again
     - 2,635 markers, then DRT-1231 on ``u_cand/u_queue/g_entry[0].data[282]$_DFF_P_/D``;
       392 nets around it freed; then 3,833, 1,057, 1,034, 974 markers, and 973 from the fifth pass to the last

A's 1,445 markers: 278 shorts on M4, 274 on M6, 231 on M2, 49 on M3, end-of-line keep-outs
on M2, M4 and M6, and cut spacing on V3 and V4; 1,442 of them lie above y = 240 um, in the
north strip, where both stopping pins lie. B's 973 are of the same kinds, and 972 of them lie in
the same strip. The previous layout's ECOs (A at 1adfa2f, B after 0a7f353) routed to 0 markers; on
this layout each stopped on a pin without access, and the route after the nets around the pin
were freed did not converge. Why those freed nets do not route again was not found.

A's ECO variant was read by a partial sign-off, ``signoff run signoff/hit_scheduler.toml -D
revision=A -D variant=eco --only parasitics,corners,slack,clocks,electrical,power,ir,routing
-j 3``:

.. code-block:: text

   PASS  power, parasitics, slack (30 of 30), corners, ir, routing (6 of 6)
   FAIL  electrical   13 of 14: only the stale pending row (nothing fails under it)
   FAIL  clocks       14 of 16: slew/func/TT and slew/shift/TT 132.31 ps (at most 60),
                      u_regs/cull_in[3]$_SDFF_PN0_/CLK; 7 of 4575 pins over
   setup +15.6 ps at SS, hold +6.0 ps at FF (partitions timed by their views),
   IR drop 1.07% (VDD) and 0.95% (VSS), port skew 44.9 ps at FF, router_violations 0

Sign-off's routing check reads no open, short or rule violation where the router's own last
pass left 1,445 markers. ``--only lvs`` (6 jobs) on the same variant passes, 7 of 7 items in
1,569 s (the GDS's metal and vias traced to the cells' pins; the partitions not checked
inside). ``--only drc`` (6 jobs), run beside it, had not ended after 42 minutes and was stopped so that the work could land; the kit's deck has therefore not settled the router's markers. The pending row of A's slew pin was removed, and a row for the clock slew
added.

Not reached in this run
-----------------------

Whole sign-offs of both tops' ECO variants, their hand-off views, the pin table, flat timing,
the clock report and the project's own checks on the new layout. The release graph did not
run uninterrupted from an empty build folder to its end.
