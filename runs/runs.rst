Runs
====

One line a run that reached a stage worth recording. Slack is at the SS corner
with 5% derates and the specification's uncertainty, from the flow's own
timing after the stage named (ideal clocks before the clock tree). Hold before
hold repair. Overflow and DRC are not reached before routing. Area is the
standard-cell area placed, macros aside. Each run is rebuilt by the make
target named, at the commit named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - 613ebb1
     - every level
     - synthesis
     - not timed
     - 
     - 
     - 
     - 
     - 3,906 / 8,366 / not separated
     - First synthesis of every level
   * - ``place-ray_slice`` (first RTL)
     - 613ebb1
     - ``ray_slice``
     - placement
     - +114.2
     - 0
     - -7.4
     - not run
     - not run
     - 4,580
     - First placement of the partitions
   * - ``place-batch_partition`` (first RTL)
     - 613ebb1
     - ``batch_partition``
     - placement
     - +6.9
     - 0
     - -2.2
     - not run
     - not run
     - 10,233
     - First placement of the partitions
   * - ``place-ray_slice``
     - 7fe0cc8
     - ``ray_slice``
     - placement
     - +77.6
     - 0
     - -7.5
     - not run
     - not run
     - 5,476
     - Placement of the rate-carrying RTL
   * - ``place-batch_partition``
     - dd3a34d
     - ``batch_partition``
     - placement
     - -209.9
     - -17,500
     - not read
     - not run
     - not run
     - not read
     - Placement of the rate-carrying RTL
   * - ``place-top-A`` (stand-in partition views)
     - 01138f3
     - ``hit_scheduler``
     - detailed placement
     - +60.1
     - 0
     - not read
     - not run
     - not run
     - not read
     - Placement of the top, revision A
   * - ``place-top-A``, ``place-top-B`` (stand-in partition views)
     - dc448e7
     - ``hit_scheduler``
     - detailed placement
     - +27.3 (A), +24.3 (B)
     - 0
     - not read
     - not run
     - not run
     - not read
     - Placement of the top, revision A
   * - ``place-batch_partition`` (timing RTL)
     - 6d1c257
     - ``batch_partition``
     - placement
     - -19.7 (pins in the wrong zones); -2.5 (pins fixed)
     - -19.7; -9.9
     - -2.5 (ideal clocks); not read
     - not run
     - not run
     - 10,697
     - Batch partition timing
   * - ``final-ray_slice``
     - ce8333e
     - ``ray_slice``
     - GDS
     - +1.3 (extracted)
     - 0
     - -1.2 at FF (2 endpoints)
     - 0
     - 0
     - 6,224
     - Ray slice to GDS
   * - ``cts-batch_partition``, ``route-batch_partition`` (51.84 um outline)
     - ce8333e
     - ``batch_partition``
     - global route, stopped
     - +0.2 (after the tree)
     - 0
     - -8.8 at FF (9 endpoints)
     - about 10,000 gcells
     - not run
     - 12,450
     - Batch partition routing
   * - ``place-``, ``cts-batch_partition`` and global route (60.48 um outline)
     - 661ae35
     - ``batch_partition``
     - global route, stopped
     - +6.8 (placement); -11.4 (after the tree)
     - -30.5 (after the tree)
     - +7.8 at FF, +14.9 at SS
     - 892 gcells at the 20th extra iteration
     - not run
     - 47.7% of the rows after the tree
     - Batch partition routing
   * - ``place-top-A``, ``cts-top-A``, global route (slice views, batch stand-in)
     - 3d94bd8
     - ``hit_scheduler``
     - global route, stopped
     - +2.2 (after the tree, estimate)
     - 0
     - +10.3 (estimate)
     - 1,281 edges
     - not run
     - not read
     - Top clock tree and global route
   * - ``place-top-A`` (slice views, batch stand-in of the 60.48 um outline)
     - 3d94bd8
     - ``hit_scheduler``
     - detailed placement
     - +120.4
     - 0
     - not read
     - not run
     - not run
     - not read
     - Top clock tree and global route
   * - ``place-top-B`` (slice views, batch stand-in of the 60.48 um outline)
     - 3d94bd8
     - ``hit_scheduler``
     - detailed placement
     - +18.6
     - 0
     - not read
     - not run
     - not run
     - not read
     - Top clock tree and global route
   * - ``final-ray_slice`` (second build, clean ``build/``)
     - 5e5e186
     - ``ray_slice``
     - GDS, whole sign-off
     - -5.1 (extracted)
     - -5.1
     - +2.8 at FF (extracted, after repair)
     - 0
     - 0
     - 6,191
     - Ray slice, second build to GDS
   * - ``final-ray_slice`` (third build, chains in clock order)
     - 846caf5
     - ``ray_slice``
     - GDS (final report; sign-off not yet judged)
     - +10.4 (extracted)
     - 0
     - -8.4 at FF, 2 endpoints from scan_in ports (extracted)
     - 0
     - 0
     - 5,911
     - Ray slice, second build to GDS
   * - ``place-``, ``cts-``, ``route-batch_partition`` (66.96 um outline)
     - 846caf5
     - ``batch_partition``
     - detailed route, stopped in its third iteration
     - +14.0 (placement); +4.0 (after the tree); +0.1 (global route)
     - 0
     - +5.8 at FF, +25.9 at SS (global route)
     - 0 gcells after 3 extra iterations
     - 40,428 / 12,003 / 11,008 markers (first, second, 60% of third iteration)
     - 42.8% of the rows after global route
     - Batch partition to GDS
   * - ``place-top-A``, ``cts-top-A``, ``grt-top-A``, ``route-top-A`` (early views of both partitions)
     - f91ccc4
     - ``hit_scheduler``
     - detailed route, stopped in its second iteration (7,300 markers after the first)
     - -11.9 (at global route) (``u_batch/res_valid[2]``, inside the batch partition's share)
     - -61.6
     - +15.0 after repair (-123.6 before, 1,360 endpoints)
     - 0
     - not run
     - 3,623 after the tree (25,527 cells, 8,785 hold buffers)
     - Top routing against early partition views
   * - ``place-top-B``, ``cts-top-B``, global route (early views of both partitions)
     - f91ccc4
     - ``hit_scheduler``
     - global route, stopped
     - -25.8 (after the tree)
     - not read
     - +9.1 (after the tree, 7,375 hold buffers)
     - 15,518 gcells at the 5th extra iteration
     - not run
     - not read
     - Top routing against early partition views
   * - ``final-ray_slice``, ``eco-ray_slice`` (new machine, clean ``build/``)
     - 82302a9
     - ``ray_slice``
     - GDS of the base build and of the ECO variant
     - +10.4 (base), +10.3 (ECO variant), extracted, final report
     - 0
     - -8.4 at FF (base), +7.8 at FF (ECO variant), extracted, final report
     - 0
     - 0 (base and ECO variant)
     - 5,911
     - Ray slice, third build: ECO and sign-off
   * - ``route-batch_partition`` (new machine, clean ``build/``)
     - 82302a9
     - ``batch_partition``
     - detailed route, stopped in its second iteration
     - +0.4 (global route)
     - 0
     - +7.5 at FF, +27.4 at SS (global route)
     - 0
     - 32,793 markers after the first iteration
     - not read
     - Batch partition, third detailed route
   * - ``place-``, ``cts-``, ``grt-``, ``route-top-A`` (early views of both partitions)
     - d01baa7
     - ``hit_scheduler``
     - GDS, whole sign-off (early batch views)
     - -44.4 (global route, ``disp_ready``); -37.0 (sign-off)
     - -500.3 (global route)
     - +14.2 after repair (1,645 hold buffers); -77.5 at SS, -59.9 at FF (sign-off)
     - 0 (69 edges with the platform's 25% reserve)
     - 6,747 / 1,079 / 666 / 21 / 3 / 3 / 0 markers over seven iterations
     - not read
     - Top port buffers, clock feeds and routing
   * - ``place-``, ``cts-``, ``grt-``, ``route-top-B`` (early views of both partitions)
     - d01baa7
     - ``hit_scheduler``
     - GDS (final report; no whole sign-off)
     - -21.2 (global route); 0.00 (final report, extracted)
     - -146.2 (global route); 0 (final report)
     - +14.5 after repair (1,501 hold buffers); -63.1 at SS (final report)
     - 0
     - 8,291 / 1,054 / 580 / 12 / 0 markers over five iterations
     - not read
     - Top port buffers, clock feeds and routing
   * - ``signoff-ray_slice`` (ECO variant, whole run against the record)
     - ec690ee
     - ``ray_slice``
     - sign-off (SIGNOFF PASS, 28 passed)
     - +10.3 (extracted)
     - 0
     - +7.0 (worst corner, extracted)
     - 0
     - 0 (sign-off drc)
     - 5,846
     - Ray slice, third build: ECO and sign-off
   * - ``route-``, ``final-batch_partition``, ``signoff-batch_partition`` (base flow)
     - 129ca77 (route), c500232 (sign-off)
     - ``batch_partition``
     - GDS and whole sign-off (fails: one wrong register from the scan reorder, setup)
     - +0.4 (global route); -81.2 (final report and sign-off, extracted, 232 endpoints)
     - -2,578.1 (final report)
     - -4.2 at FF (final report); -3.8 at FF (sign-off, 5 endpoints)
     - 0
     - 32,793 / 7,289 / 5,645 / 474 / 86 / 18 / 2 / 2 / 0 markers over nine iterations; sign-off drc passes
     - 11,989 (43.2% of rows)
     - Batch partition, fourth detailed route, ECO and sign-off
   * - ``place-``, ``route-``, ``final-top-A`` (routed slice views, early batch views); whole sign-off with routed views
     - 129ca77 (build), c500232 (sign-off)
     - ``hit_scheduler``
     - GDS and whole sign-off (fails)
     - -38.9 (global route); -18.5 (final report); -14.9 (sign-off, 1 endpoint)
     - -117.4 (final report)
     - +15.0 after repair at global route; -22.9 at FF (sign-off, 6 endpoints)
     - 0
     - 7,821 / 1,117 / 664 / 6 / 2 / 2 / 0 markers over seven iterations
     - not read
     - Top A, third build
   * - ``route-``, ``final-batch_partition`` (from the tree: fixed reorder, setup and slew margins, clock wires bounded), ``signoff-batch_partition``
     - 815298a
     - ``batch_partition``
     - GDS and whole sign-off (open: slack, port skew, slew)
     - +45.3 (global route); -1.3 (final report, extracted, 1 endpoint); -1.25 (sign-off, 1 endpoint)
     - -1.3 (final report)
     - +4.9 at FF (global route); -0.4 at FF (final report, 5 endpoints); -0.43 at FF (sign-off, 3 endpoints)
     - 0
     - 33,150 / 7,755 / 6,058 / 507 / 105 / 28 / 6 / 0 markers over eight iterations; sign-off drc passes
     - 12,082 (43.6% of rows)
     - Batch partition, fifth build
   * - ``grt-top-B``, ``final-top-B`` (fourth build: grid halo, port buffers at placement, hold margin 40 ps)
     - 815298a
     - ``hit_scheduler``
     - GDS
     - -48.3 (global route, batch views of the fourth route); -13.4 (final report)
     - -27.1 (final report)
     - +5.7 after repair at global route
     - 0
     - 8,925 / 1,362 / 1,095 / 26 / 2 / 2 / 0 markers over seven iterations
     - not read
     - Top, fourth build of both revisions
   * - ``grt-top-A`` (fourth build, as B)
     - 815298a, e9fe245, 33308ba
     - ``hit_scheduler``
     - stopped in global route after hold repair (GRT-0232, then EST-0005)
     - -69.4 (global route, before it stopped)
     - 
     - +24.1 at an output port after repair
     - 1 to 3 tracks on six gcells
     - not reached
     - not read
     - Top, fourth build of both revisions
   * - ``final-ray_slice`` (rebuild, new machine)
     - 5955b0b
     - ``ray_slice``
     - GDS
     - +10.4
     - 0
     - -8.4 (FF, final)
     - 0
     - 0
     - not read
     - Rebuild on a new machine, and the supply via landings
   * - ``route-batch_partition`` (rebuild, new machine)
     - 5955b0b
     - ``batch_partition``
     - global route
     - +34.0
     - 0
     - +8.0 (FF, after repair)
     - 0
     - not reached
     - not read
     - Rebuild on a new machine, and the supply via landings
   * - ``final-batch_partition`` (sixth build, port buffers at their pins)
     - 579fbac
     - ``batch_partition``
     - GDS
     - +0.2 (final, extracted)
     - 0
     - -5.2 (FF, final)
     - 0
     - 0
     - 11,993 (global route)
     - Batch partition, sixth build: port buffers at their pins, clock repair with the tree's buffer
   * - ``final-top-A`` (fifth build, routed partition views)
     - 579fbac
     - ``hit_scheduler`` A
     - GDS
     - -9.3 (finish)
     - -9.3
     - -45.5 (FF, sign-off)
     - 0
     - 0
     - not read
     - Top, fifth build of both revisions
   * - ``final-top-B`` (fifth build, routed partition views)
     - 579fbac
     - ``hit_scheduler`` B
     - GDS
     - +27.2 (finish)
     - 0
     - -24.8 (FF, sign-off)
     - 0
     - 0
     - not read
     - Top, fifth build of both revisions
   * - ``eco-top-A`` (ECO on the fifth build)
     - 1adfa2f
     - ``hit_scheduler`` A
     - GDS
     - +5.5 (finish); -0.7 (SS, sign-off)
     - 0
     - met (sign-off)
     - 0
     - 0
     - not read
     - Top, IR drop at the partitions; ECO routing
   * - ``eco-top-B`` (ECO on the fifth build)
     - 1adfa2f
     - ``hit_scheduler`` B
     - detailed route, stopped at 300 markers
     - +40.1 (before the ECO)
     - 0
     - -24.8 (before the ECO)
     - 0
     - 300
     - not read
     - Top, IR drop at the partitions; ECO routing
   * - ``eco-batch_partition`` (ECO on the sixth build)
     - 1adfa2f
     - ``batch_partition``
     - GDS with 728 router markers (the guides' route after DRT-1231)
     - not read
     - not read
     - +8.0 (FF, ECO's own estimate before routing)
     - 0
     - 728
     - not read
     - Top, IR drop at the partitions; ECO routing
   * - ``signoff run --only ir`` (A's ECO variant read against pieced partition abstracts)
     - a7db678
     - ``hit_scheduler`` A
     - sign-off ir: 1.06% VDD, 1.13% VSS (passes; 4.09% with whole pins)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - Top, IR drop with the partitions' supply pins in pieces
   * - ``signoff run --only ir`` (B's fifth build read against pieced partition abstracts)
     - a7db678
     - ``hit_scheduler`` B
     - sign-off ir: 1.02% VDD, 1.22% VSS (passes)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - Top, IR drop with the partitions' supply pins in pieces
   * - ``eco-top-A`` (second round, without repeaters or early-gate pads)
     - 165c4bc
     - ``hit_scheduler`` A
     - GDS; ``--only slack,electrical,clocks``
     - +11.1 (SS, sign-off check)
     - 0
     - +3.2 (FF, sign-off check)
     - 0
     - 0
     - not read
     - Top ECO, second round: new nets estimated, clock-gate pads, access points kept
   * - ``eco-top-A`` (second round)
     - e447918
     - ``hit_scheduler`` A
     - GDS; ``--only slack,electrical,clocks``
     - +9.4 (SS, sign-off check)
     - 0
     - +3.1 (FF, sign-off check)
     - 0
     - 0
     - not read
     - Top ECO, second round: new nets estimated, clock-gate pads, access points kept
   * - ``grt-batch_partition`` (seventh build, data-flow floorplan, 358.128 x 66.96 um)
     - 47c8a01
     - ``batch_partition``
     - global route
     - +56.3 (global route)
     - 0
     - +8.0 (FF, after repair)
     - 0 (after 10 extra iterations)
     - not reached
     - 11,760 (50.0% of rows)
     - Batch partition, seventh build: floorplan from the data flow
   * - batch partition tree, try 2 of four (one tree, queue gates driven directly; a copy of the flow, not committed)
     - b3daa0b
     - ``batch_partition``
     - clock tree
     - +60.1 (after the tree)
     - 0
     - +7.8 (FF, after repair)
     - not reached
     - not reached
     - 11,265.4 (all cells)
     - Batch partition, clock tree to its budget
   * - ``final-ray_slice`` (rebuild from an empty folder)
     - b3daa0b
     - ``ray_slice``
     - GDS (base flow); its ECO not run
     - -19.7 (final report)
     - -27.3
     - -5.7 (FF, final report)
     - 0
     - 0
     - as in Ray slice, hold at its cause
     - Rebuild from an empty build folder, the top against early partition views
   * - ``route-batch_partition`` (rebuild, seventh build's floorplan)
     - b3daa0b
     - ``batch_partition``
     - detailed route, not ended (47 passes)
     - +56.3 (global route)
     - 0
     - +8.0 (FF, after repair)
     - 0
     - 2 markers after 47 passes
     - not read
     - Rebuild from an empty build folder, the top against early partition views
   * - ``final-top-A`` against early partition views
     - b3daa0b
     - ``hit_scheduler`` A
     - GDS
     - +2.9 (global route)
     - 0
     - not read
     - 0
     - 0
     - not read
     - Rebuild from an empty build folder, the top against early partition views
   * - ``route-top-B`` against early partition views
     - b3daa0b
     - ``hit_scheduler`` B
     - detailed route
     - not read
     - 
     - not read
     - 0
     - 0
     - not read
     - Rebuild from an empty build folder, the top against early partition views
   * - ``route-batch_partition`` at 10 threads, from the saved global route
     - 1c55781
     - ``batch_partition``
     - detailed route, stopped in its 53rd iteration
     - +56.3 (global route)
     - 0
     - not read
     - 0
     - 2 markers after 40 iterations
     - not read
     - Seventh build, the batch partition's long route and the partitions' ECO route
   * - ``eco-ray_slice``, stored access points kept
     - 314f819
     - ``ray_slice``
     - ECO, GDS
     - +3.0 (before its route)
     - 0
     - +8.2 (FF, before its route)
     - 0
     - 190 markers after 64 iterations
     - not read
     - Seventh build, the batch partition's long route and the partitions' ECO route
   * - ``eco-ray_slice``, non-default rules taken off
     - 0a7f353
     - ``ray_slice``
     - ECO, GDS
     - +3.0 (before its route)
     - 0
     - +8.2 (FF, before its route)
     - 0
     - 1 marker (M2 short) after 64 iterations
     - not read
     - Seventh build, the batch partition's long route and the partitions' ECO route
   * - ``eco-ray_slice``, the short's nets routed again
     - 31ae90f
     - ``ray_slice``
     - ECO, GDS
     - +3.0 (before its route)
     - 0
     - +8.2 (FF, before its route)
     - 0
     - 0 markers after 2 iterations
     - not read
     - Seventh build, the batch partition's long route and the partitions' ECO route
   * - ``eco-ray_slice``, swapped cells keep their wires (release run)
     - 36869dd
     - ``ray_slice``
     - ECO, GDS
     - +16.2
     - 0
     - +8.2 (FF)
     - 0
     - 0 markers after 3 iterations
     - 5,644.2
     - Release run, and the partition ECO's rerouted wires
   * - ``signoff run signoff/ray_slice.toml -D variant=eco --record``
     - f903a3d
     - ``ray_slice``
     - sign-off, SIGNOFF PASS
     - +16.2
     - 0
     - +8.2 (FF)
     - 0
     - 0 (drc, routing, lvs pass)
     - 5,644.2
     - Release run, and the partition ECO's rerouted wires
   * - ``handoff-batch_partition``, seventh build (release run)
     - 4129e1b
     - ``batch_partition``
     - GDS, sign-off (SIGNOFF FAIL)
     - -41.3
     - -786.4
     - +0.07 (FF)
     - 0
     - 3 markers after 40 iterations
     - 11,760.0
     - Release run, and the partition ECO's rerouted wires
   * - ``eco-top-B`` (release run)
     - 7f8a9fe
     - ``hit_scheduler`` B
     - ECO, GDS
     - +39.9 (final report)
     - 0
     - not read
     - 0
     - 0 markers after 4 iterations
     - not read
     - Release run, and the partition ECO's rerouted wires
   * - ``eco-top-A`` (release run)
     - 7f8a9fe
     - ``hit_scheduler`` A
     - ECO, GDS
     - +25.8 (final report)
     - 0
     - not read
     - 0
     - 0 markers after 4 iterations
     - not read
     - Release run, and the partition ECO's rerouted wires
   * - ``make signoff-top-eco-A`` (release run)
     - f903a3d
     - ``hit_scheduler`` A
     - sign-off (SIGNOFF FAIL, 23 checks pass)
     - +47.8
     - 0
     - +8.7 (FF)
     - 0
     - 0 (drc, routing, lvs pass)
     - not read
     - Release run, and the partition ECO's rerouted wires
   * - ``make signoff-top-eco-B`` (release run)
     - 0c69f6a
     - ``hit_scheduler`` B
     - sign-off (SIGNOFF FAIL, 23 checks pass)
     - +40.6
     - 0
     - +9.9 (FF)
     - 0
     - 0 (drc, routing, lvs pass)
     - not read
     - Release run, and the partition ECO's rerouted wires
   * - ``make place-ray_slice``
     - 05a38e6
     - ``ray_slice``
     - placement
     - +29.8
     - 0
     - -6.5
     - not reached
     - not reached
     - 5,674
     - Results behind backed-up hits, and the two-candidate rate
   * - ``make place-batch_partition``
     - 05a38e6
     - ``batch_partition``
     - placement
     - +4.4
     - 0
     - +0.2
     - not reached
     - not reached
     - 10,979
     - Results behind backed-up hits, and the two-candidate rate
   * - ``make signoff`` (release graph, stopped), ``make signoff-ray_slice``
     - 406241e
     - ``ray_slice``
     - sign-off (SIGNOFF PASS, 27 checks, ``--record``)
     - +35.9
     - 0
     - +8.2 (FF)
     - 0
     - 0 (drc, routing, lvs pass)
     - 5,830
     - Layout of the owed-hit RTL, first partition runs
   * - ``make handoff-batch_partition`` (release graph)
     - 406241e
     - ``batch_partition``
     - detailed route, killed for memory twice
     - not reached
     - 
     - not reached
     - 0
     - 41,789 markers in the first iteration
     - 10,700 (placement)
     - Layout of the owed-hit RTL, first partition runs
   * - ``make final-top-A`` (release graph)
     - 406241e
     - ``hit_scheduler`` A
     - GDS, against early partition views
     - +23.1
     - 0
     - 3 endpoints fail (before ECO)
     - 0
     - 0 markers
     - not read
     - Layout of the owed-hit RTL, first partition runs
   * - ``make handoff-batch_partition`` (release graph's step)
     - e52d6bc
     - ``batch_partition``
     - GDS, base route
     - not read by the flow
     - 
     - 
     - 0
     - 3 markers (as the seventh build)
     - 11,760
     - New layout, the batch partition's ECO route and the tops
   * - ``make eco-batch_partition`` (through the hand-off step)
     - e52d6bc
     - ``batch_partition``
     - ECO route, stopped by hand
     - +31.3 (extracted, before the route)
     - 0
     - +6.8 (FF)
     - 
     - DRT-1231, then 175,968 and 127,510 markers from the guides
     - not read
     - New layout, the batch partition's ECO route and the tops
   * - ``make signoff-batch_partition``
     - 3165a8a
     - ``batch_partition``
     - sign-off (SIGNOFF OPEN, 21 checks pass)
     - -41.3
     - 
     - +0.07 (FF)
     - 0
     - 3 (routing, lvs open)
     - 11,760
     - New layout, the batch partition's ECO route and the tops
   * - ``make signoff-ray_slice`` (release graph's step)
     - e52d6bc
     - ``ray_slice``
     - sign-off (SIGNOFF PASS, 28 checks)
     - +35.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,830
     - New layout, the batch partition's ECO route and the tops
   * - ``make final-top-B`` (release graph's step)
     - e52d6bc
     - ``hit_scheduler`` B
     - GDS, against early partition views
     - +29.8
     - 0
     - 0 endpoints fail (before ECO)
     - 0
     - 0 markers
     - not read
     - New layout, the batch partition's ECO route and the tops
   * - ``make eco-top-A``
     - 3165a8a
     - ``hit_scheduler`` A
     - ECO route, ended at its pass limit; partial sign-off
     - +15.6 (sign-off, partial)
     - 0
     - +6.0 (FF)
     - 
     - 1,445 router markers (sign-off's routing check: 0)
     - not read
     - New layout, the batch partition's ECO route and the tops
   * - ``make eco-top-B``
     - 3165a8a
     - ``hit_scheduler`` B
     - ECO route, ended at its pass limit
     - not read
     - 
     - 
     - 
     - 973 router markers
     - not read
     - New layout, the batch partition's ECO route and the tops
   * - ``make eco-top-A`` (route of every net from a fresh global route)
     - 0e963b8
     - ``hit_scheduler`` A
     - ECO, detailed route, final report
     - -20.1 (final report)
     - -45.6
     - not read
     - 0
     - 0 markers
     - not read
     - Reset edges at the ports, and ECO routes from a fresh global route
   * - ``make eco-top-B`` (the same)
     - 0e963b8
     - ``hit_scheduler`` B
     - ECO, detailed route, final report
     - -42.8 (final report)
     - -142.4
     - not read
     - 
     - 0 markers
     - not read
     - Reset edges at the ports, and ECO routes from a fresh global route
   * - ``make eco-top-finish-A`` (threshold-voltage swap, 49 cells)
     - e39401e
     - ``hit_scheduler`` A
     - GDS; whole sign-off (DRC not ended)
     - +19.1 (sign-off)
     - 0
     - +0.6 (FF)
     - 
     - sign-off's routing check passes
     - not read
     - Reset edges at the ports, and ECO routes from a fresh global route
   * - ``make eco-top-finish-B`` (threshold-voltage swap, 52 cells)
     - e39401e
     - ``hit_scheduler`` B
     - GDS; whole sign-off
     - +13.5 (sign-off)
     - 0
     - +5.5 (FF)
     - 
     - sign-off's routing check passes
     - not read
     - Reset edges at the ports, and ECO routes from a fresh global route
   * - ``make eco-batch_partition`` (route of every net from a fresh global route)
     - 0e963b8
     - ``batch_partition``
     - detailed route, stopped after 18 of 40 passes
     - +39.1 (global route)
     - 0
     - -5.7 (FF, global route)
     - 
     - 110 router markers
     - not read
     - Reset edges at the ports, and ECO routes from a fresh global route
   * - threshold-voltage swap probe on the base route (``swap_probe``)
     - 0e963b8
     - ``batch_partition``
     - swap only, not handed off
     - +8.0 (stage's own extraction)
     - 
     - +0.1
     - 
     - 
     - not read
     - Reset edges at the ports, and ECO routes from a fresh global route
   * - ``make eco-top-A TOP_CORES=4`` (copies of far leaf buffers, route of every net, threshold-voltage swap)
     - 760db47
     - ``hit_scheduler`` A
     - GDS; whole sign-off
     - +3.5 (sign-off; -7.2 final report)
     - 0
     - +1.1 (FF)
     - 0
     - 0 markers; sign-off's routing and DRC pass
     - not read
     - Far register clock pins at the top, and a light ECO on the batch partition
   * - ``make eco-top-B TOP_CORES=3`` (the same)
     - 760db47
     - ``hit_scheduler`` B
     - GDS; whole sign-off
     - +20.4 (sign-off; +33.0 final report)
     - 0
     - +4.1 (FF)
     - 0
     - 0 markers; sign-off's routing and DRC pass
     - not read
     - Far register clock pins at the top, and a light ECO on the batch partition
   * - ``make eco-batch_partition PARTITION_CORES=8`` (light ECO, incremental route)
     - 760db47
     - ``batch_partition``
     - ECO repair; route stopped in its first pass (DRT-1231)
     - +16.5 (extracted wires, changed nets estimated)
     - 0
     - +8.0 (FF)
     - 
     - 3,336 router markers at half of the first pass
     - not read
     - Far register clock pins at the top, and a light ECO on the batch partition
   * - ``make eco-batch_partition PARTITION_CORES=14`` (light ECO, new cells padded, retries)
     - 760db47
     - ``batch_partition``
     - ECO repair; route stopped by hand in its sixth pass after two retries
     - +16.5 (extracted wires, changed nets estimated)
     - 0
     - +8.0 (FF)
     - 
     - 8,222 router markers
     - not read
     - Far register clock pins at the top, and a light ECO on the batch partition
   * - ``make eco-batch_partition PARTITION_CORES=11`` (light ECO, every net routed from a fresh global route, threshold-voltage swap)
     - fc220d3
     - ``batch_partition``
     - GDS; whole sign-off of the ``eco`` variant
     - +14.1 (final report; sign-off's setup passes)
     - 0
     - -3.3 (FF, final report); -11.6 in sign-off
     - 0
     - 0 router markers in 22 passes; sign-off: 1 corner spacing on M3
     - 11,777.8 (sign-off)
     - The batch partition's light ECO routed from a fresh global route, and a second round
   * - ``make eco-batch_partition ECO_VARIANT=eco2 PARTITION_CORES=11`` (flow's slew margin, 15 ps of hold)
     - fc220d3 (its margins in the working tree, later replaced)
     - ``batch_partition``
     - ECO repair; stopped in its global route (2,078 hold and 302 slew buffers)
     - +23.7 (extracted wires, changed nets estimated)
     - 0
     - +14.9 (FF)
     - 
     - 
     - not read
     - The batch partition's light ECO routed from a fresh global route, and a second round
   * - ``make eco-batch_partition ECO_VARIANT=eco2 PARTITION_CORES=11`` (slew 5%, hold 3 ps, incremental route)
     - fc220d3 (its flags in the working tree, later replaced)
     - ``batch_partition``
     - ECO route; stopped by hand in its seventeenth pass
     - +23.7 (extracted wires, changed nets estimated)
     - 0
     - +3.6 (FF)
     - 
     - 152 router markers
     - not read
     - The batch partition's light ECO routed from a fresh global route, and a second round
   * - ``make eco-batch_partition ECO_VARIANT=eco2 PARTITION_CORES=11`` (slew 5%, hold 3 ps, input hold against the fast corner's mean, net421 again, incremental route)
     - fc220d3
     - ``batch_partition``
     - GDS (the route ended after the work had landed; ``make eco-finish-batch_partition ECO_VARIANT=eco2`` ran the final stages again); whole sign-off of the ``eco2`` variant
     - +19.3 (final report and sign-off)
     - 0
     - +3.2 (FF, final report and sign-off)
     - 
     - 0 router markers in 44 passes; sign-off: routing, DRC and LVS pass; slew over the limit on 14 pins at SS
     - 11,786 (sign-off)
     - The batch partition's second and third ECO rounds, and the tops against them
   * - ``make eco-batch_partition ECO_VARIANT=eco3`` (11 threads; nets over the slew limit less 5% repaired alone to 25%, incremental route); ``make signoff-batch_partition SIGNOFF_FLAGS=--record``
     - 3e9f96a (the ECO); 75934a6 (the hand-off and its sign-off)
     - ``batch_partition``
     - GDS; whole sign-off of the hand-off: SIGNOFF PASS, 27 checks
     - +19.8 (final report and sign-off)
     - 0
     - +3.2 (FF, final report and sign-off)
     - 
     - 0 router markers in 10 passes; sign-off: routing, DRC and LVS pass
     - 11,787.5 (sign-off)
     - The batch partition's second and third ECO rounds, and the tops against them
   * - ``make eco-top-B TOP_CORES=5`` against the batch partition's third-round views; ``make signoff-top-eco-B SIGNOFF_FLAGS=--record``
     - 75934a6
     - ``hit_scheduler`` B
     - GDS; whole sign-off: SIGNOFF PASS, 30 checks
     - +30.8 (sign-off)
     - 0
     - +3.7 (FF, sign-off)
     - 0
     - 0 router markers in 7 passes; sign-off: routing, DRC and LVS pass
     - not read
     - The batch partition's second and third ECO rounds, and the tops against them
   * - ``make eco-top-A TOP_CORES=5`` against the same views, then ``make eco-top-finish-A`` with SLVT allowed in its swap; ``make signoff-top-eco-A SIGNOFF_FLAGS=--record``
     - 0d23111
     - ``hit_scheduler`` A
     - GDS; whole sign-off: SIGNOFF FAIL, 28 checks pass (slack fails)
     - +31.7 (sign-off; -14.8 in the final report with the swap to LVT alone)
     - 0
     - -1.5 (FF, sign-off, 1 endpoint); +1.2 in the final report
     - 0
     - 0 router markers in 7 passes; sign-off: routing, DRC and LVS pass
     - not read
     - The batch partition's second and third ECO rounds, and the tops against them
