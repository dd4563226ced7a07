Release run, and the partition ECO's rerouted wires
===================================================

The build folder came back empty again, so this session began the release run at once:
``make signoff`` from a fresh clone with an empty ``build/``, at 4129e1b. Two changes joined
the clone while it ran, each before the first step that reads the changed file, and each
named below; no step that had already run reads either file.

Slice: why its ECO lost 32 ps in its route
------------------------------------------

The slice's base route (0 markers, final report -19.7 ps of setup at SS on
``u_cand_queue.read_ptr[2]`` to ``u_admission.held_busy[1]``) was copied out of the release
build and its ECO's repair run alone, without the route, with the path reported after it.
The repair makes four threshold-voltage swaps and nothing else on setup:

.. code-block:: text

   _37562_   AND2x2_ASAP7_75t_R  -> AND2x2_ASAP7_75t_SL   (on the path)
   _40101_   AO21x1_ASAP7_75t_R  -> AO21x1_ASAP7_75t_SL   (on the path, 163.8 ps, driven by
                                                           place4096, a BUFx10 with 88 loads)
   place5081 BUFx3_ASAP7_75t_L   -> BUFx3_ASAP7_75t_SL
   _39755_   INVx1_ASAP7_75t_L   -> INVx1_ASAP7_75t_SL

   path to u_admission.held_busy[1], slow corner     slack
   routed base, extracted                            -19.7 ps
   after the swaps, as the repair estimates it       +50.2 ps
   after the swaps, every wire as extracted          +19.5 ps
   after the ECO's route, extracted (ec83fa0)        -12.3 ps

The swaps themselves gain 39 ps on the wires as they stand. The ECO then took the wires off
every net of a resized cell and routed them again, the 88-load net of ``place4096`` among
them, and the rerouted nets took 32 ps back. A cell swapped to another threshold voltage has
the same pin shapes in the kit's LEF (the script compares them), so the nets of such a cell,
left where it stood, now keep their wires (36869dd). The repair also timed every net that it
touched by a wire load model (EST-0027); it now estimates them from their placement, and
after each round reads the extracted parasitics again, estimates only the nets whose pins
changed, and judges the round there. A round that leaves a miss is followed by another,
three in all.

.. code-block:: text

   dry run of the repair on the routed slice (36869dd, no route)
   [INFO FLW-0966] eco: extracted parasitics read again, 56 changed nets estimated
   [INFO FLW-0965] eco: round 1, max slow worst 20.342838 failing 0 on the extracted wires
   [INFO FLW-0965] eco: round 1, min fast worst 8.175669 failing 0 on the extracted wires
   [INFO FLW-0950] eco: 56 nets routed again, 4 cells swapped in place keep their wires

Release graph: the top's extraction before the partitions' views
----------------------------------------------------------------

The graph extracts each routed top revision while the partitions still route. At 4129e1b
the extraction of A stopped at once:

.. code-block:: text

   ERROR parasitics   0 of 1 items passed, 17 s
           error run: corner SS: there is no file build/ray_slice/abstract/ray_slice_slow.lib

The extraction reads the partitions' views only to link the netlist, so it now takes their
early views until the routed ones exist (a7be54c). A's extraction was run again by the same
target in the release checkout (PASS, 294 s), and the steps after it were resumed from the
graph's own step files.

The slice's ECO in the release run (36869dd, ``make handoff-ray_slice``) made the same four
swaps and 24 hold buffers, routed 58 nets again (the 56 above and the two of
``ECO_REROUTE_NETS_ray_slice``), and its route went 418, 5, 0 markers in three iterations
(15.8 GB peak, 12 min 35 s at six threads). Its final report and its sign-off agree:

.. code-block:: text

   ray_slice, ECO variant             setup SS   hold FF   cells    cell area
   ec83fa0 (wires of swapped cells    -12.3 ps   +8.0 ps            5,644.5 um2
     routed again)
   36869dd (their wires kept)         +16.2 ps   +8.2 ps   36,199   5,644.2 um2

   signoff run signoff/ray_slice.toml -D variant=eco -j 3 --record   (pending rows of d0a76c6)
   SIGNOFF PASS ray_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
     faults, record

The graph's own sign-off of the slice, before that, had failed on slack alone, because the
row that held the old miss open had nothing left under it ('nothing fails under the pending
row ray_slice:slack: remove the row'). The record (``runs/signoff.csv``) now holds this run's
figures: utilization 64.6% of the core with the SRAMs, IR drop 0.66%, clock skew 31.1 ps,
port skew 17.9 ps, clock slew 29.9 ps.

Batch partition, seventh build
------------------------------

The detailed route repeated the earlier runs' markers exactly and, at 10 threads, ended its
40 iterations in about 1 h 50 min (about 29 GB):

.. code-block:: text

   41,789  12,587  11,564  1,645  702  449  355  300  293  280  154  149  148  107  79  44  41
   41  26  16  15  15  6 (x8)  3 (x10) ...  3 markers at the end

   Metal Spacing M3   VSS and _21786_                                    (60.29, 29.14) um
   Metal Spacing M3   VSS and clknet_1_0__leaf_u_queue.g_type[5]...odd_clk  (108.89, 15.66) um
   Short M3           VDD and clknet_1_0__leaf_u_queue.g_type[4]...odd_clk  (108.99, 40.77) um

All three lie on M3 beside the M2-to-M5 via stacks under the M5 straps at x = 60.18 um and
108.9 um, and none of the nets carries a non-default rule (the database holds 22 such nets,
all on the trunk). Its sign-off (``make signoff-batch_partition`` in the graph) gives:

.. code-block:: text

   SIGNOFF FAIL batch_partition (not signed off): 20 passed; failed: routing, lvs, goals;
     open: slack, clocks, electrical, record
   setup -41.3 ps at SS on 38 of 32,516 endpoints (u_queue.read_onehot[14] to
     u_gather.request_handle[33]); hold +0.07 ps at FF
   slew over 0.32 ns on 242 pins at SS (worst _90475_/A 0.4815 ns), 20 at TT and FF
   port skew 61.6 ps at SS on 1 of 5,382 port registers; clock slew 34.0 ps (passes)
   die 23,980 um2 (the goal is met: 'goals' failed only on the row that had held it open),
   utilization 50.3%, IR drop 0.32%, wire 883,110 um

The global route had read +56.3 ps of setup. The worst path runs through BUFx2 and AND4x1
drivers whose routed nets reach 211 and 246 ps of slew, so the route's detours, not the
cells, took the 98 ps. The partition's ECO, which repairs on the extracted wires and routes
named nets again, is what would take the setup, slew and the three markers; it needs about
30 GB, which the release run's top ECOs and sign-offs held, so it ran only at the end
(see below).

Top ECOs: the parasitics source after the hold repair
-----------------------------------------------------

Revision B's ECO stopped before its route:

.. code-block:: text

   [INFO RSZ-0032] Inserted 24 hold buffers.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew6670/Y' and net
     'net6668' at grid (439755, 51015): found route to 1 pins, expected 11

``repair_timing`` sets the parasitics source to ``detailed_routing`` when the design is
routed (read in the command's own Tcl), and the ``repair_design`` after the hold repair then
built its trees from the global routes, which were stale for a net that the hold repair had
split. The top's ECO sets the source back to placement after the hold repair (7f8a9fe).
A's ECO, which had started with the earlier script, was stopped and both ran again:

.. code-block:: text

   revision  hold buffers  slew upsizes  gate pads  nets routed again  markers by iteration
   A         31            69            1          204                2,129  83  46  0
   B         24            52            0          136                1,533  20  16  0

Release graph: sign-off steps and memory
----------------------------------------

Two more faults of the graph showed once the partitions had run:

* A partition's sign-off that did not pass kept the top's sign-offs, checks and flat timing
  from running, though the top's own ``levels`` check is what reads the partitions'
  verdicts. A sign-off step now ends once its run has written its report, and the graph's
  closing lines give each verdict (0c69f6a). In this run the batch partition's step was
  marked ended by hand on its written report, and the slice's on the ``--record`` run above.
* Both top sign-offs at six jobs each, beside the views, ran out of memory: the kernel
  killed A's (its Python process at 8.7 GB). B's went on, and A's ran again at four jobs
  beside it.

Top sign-offs and the project's checks
--------------------------------------

A's sign-off ran against the partitions' routed views written again with the whole outline
blocked (f76b39b; the same LEF as the early views line for line), B's against the views
written at 4129e1b:

.. code-block:: text

   SIGNOFF FAIL hit_scheduler-A (not signed off): 23 passed; failed: ir, slack, clocks;
     open: electrical, levels, record
   SIGNOFF FAIL hit_scheduler-B (not signed off): 23 passed; failed: frozen, macros, ir, slack;
     open: electrical, levels, record

                         A                    B
   setup SS              +47.8 ps             +40.6 ps
   hold FF               +8.7 ps              +9.9 ps
   IR drop               1.06% (7.4 mV)       0.97% (6.8 mV)
   port skew             39.6 ps              36.5 ps
   clock slew            37.4 ps              32.5 ps
   slew over 0.32 ns     wire6473/A 0.3221    place5315/Y 0.3208   (1 pin each, SS)
   macros                pass                 12 LEF differences (earlier routed views)
   drc, lvs, routing     pass                 pass

``ir``, ``slack``, ``clocks`` and B's ``frozen`` failed only on pending rows that had
nothing left under them ('nothing fails under the pending row ...: remove the row'); the
rows are gone. B's ``[frozen]`` logic, pins and pin order against A's final layout pass.
``levels`` reads the slice's run as PASS and the batch partition's as FAIL.

The project's checks (``make checks`` for A, ``make flat-timing clock-tree-report`` for B):

.. code-block:: text

   scan shift: 16, 32 and 109 chains flushed (slice, batch partition, top)
   block_targets: batch 50.3%, slice 54.1% (targets 52% and 54% within 2 points);
     SLVT 9.5% of 259,687 cells                                                       PASS
   top_floorplan_check, strip_check, abstract_check (B against A)                     PASS
   flat timing A: setup -41.3 ps in u_batch, -39.3 ps in u_slice3; hold -12.2 ps
     (func) and -11.0 ps (shift) at FF in u_batch, -7.9 ps at FF at the top            FAIL
   flat timing B: setup -41.3 ps in u_batch, -10.2 ps in u_slice0; hold -15.4 ps
     (func) and -12.7 ps (shift) at FF in u_batch                                      FAIL
   core_clk A: 495.9 to 611.7 ps at SS, skew 115.8 ps (SS), 106.4 ps (FF)             FAIL
   core_clk B: 485.0 to 604.5 ps at SS, skew 119.5 ps (SS), 105.7 ps (FF)             FAIL

The latest register in both is the batch partition's ``u_result.read_ptr[1]``; that
partition's own tree spans 112 ps at SS. The slices' setup in flat timing falls by up to
55 ps against their own sign-off because their clock pins sit at different points of the
top's trunk than their views assume.

What failed or was not run
--------------------------

* No single uninterrupted ``make signoff`` gave these figures. The run began at 4129e1b;
  the checkout moved to 36869dd, a7be54c, 7f8a9fe, 0c69f6a and f903a3d while it ran, each
  time before the first step that reads the changed file, and the failed steps ran again
  from the graph's own targets. Every result kept was made with the flow files of f903a3d; the batch partition's sign-off
  read the pending rows of a7be54c, hence its failure of ``goals`` on a stale row.
* The batch partition's ECO ran only after the release run's last sign-off, on a copy of its
  build (``make eco-batch_partition`` at 88aa528 with the three marker nets in
  ``ECO_REROUTE_NETS``). Its repair read, on the extracted wires before its route, setup
  +31.3 ps at SS and hold +6.8 ps at FF (276 cells resized, 1,597 changed nets); its route,
  final report and sign-off had not ended when this was written, so its routing, lvs,
  slack, electrical and clocks rows stay open with the release run's figures.
* The partition ECO's repair rounds: with the source set by ``repair_timing`` to
  ``detailed_routing``, the changed nets inside a round are estimated from their global
  routes; only the check after each round estimates them from placement. How far the two
  differ has not been measured.
