Top, fifth build of both revisions: routed partition views, new grid, hold margin 15 ps
========================================================================================

Both revisions were built again from the top's synthesis against the routed views of both
partitions, for the first time in one round: the slice's ECO variant and the batch
partition's sixth build, base flow (run record: Batch partition, sixth build). They carry the
grid's via arrays of at most five rows and three columns and the hold margin of 15 ps.
``make place-top-A`` and ``-B`` (3 threads each), then ``make grt-top-A`` and ``-B`` and
``make final-top-A`` and ``-B`` (6 threads each), at commit 579fbac.

The batch partition's views were written from its base flow while its ECO ran. The ECO was
later killed for memory, so the views match the GDS that the top merges.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Tree: hold endpoints / buffers
     - 4,736 / 10,153
     - 4,483 / 9,744
   * - Global route: hold endpoints / buffers
     - 1,179 / 1,169
     - 985 / 1,371
   * - Global route: overflow, usage
     - 0, 10.6%
     - 0, 15.6%
   * - Wire length after global route (um)
     - 441,525
     - 443,107
   * - Global route, worst setup at SS (flow)
     - +3.49 ps
     - +6.78 ps

At 15 ps the tree's hold repair took about 10,000 buffers a revision, against 17,000 at 40 ps
in the fourth build and 3,616 at 15 ps in A's third. We did not look into why the count is
higher than in the third build. The port buffers under the batch partition now take no larger
size (``FLW-0983``: 0 to BUFx6f, 0 to BUFx4f), since the partition's input pins drive only a
buffer beside the pin. A's global route, which stopped in the fourth build at the corner of
slice 3, the batch partition and the collector's column, ended without overflow.

Detailed route
--------------

.. code-block:: text

   A  iteration     0    1    2   3  4  5  6     47 min on 6 threads, 11.4 GB
      markers   6,642  887  503  12  1  1  0     finish: worst setup -9.30 ps
   B  iteration     0    1    2   3   4   5  6   65 min on 6 threads, 11.8 GB
      markers   7,306  978  636  24  12  12  0   finish: worst setup +27.20 ps

B's route was paused for about six minutes for memory while the batch partition's ECO ran.

Sign-off
--------

``signoff run signoff/hit_scheduler.toml -D revision=A -j 5`` at commit f7aab12 (and B at 793e9fc, which differs only in run records and the batch partition's pending rows), on
the base flow of each revision, with the slice's ECO views and the batch partition's base
views and GDS. The make target was not used, since restoring the top's config from git gave it
a new date, which would have made make synthesize the top again.

.. list-table::
   :header-rows: 1

   * - Item
     - A, third build (307028f)
     - A, fifth build
     - B, fifth build
   * - Setup at SS
     - met
     - -12.4 ps, 1 endpoint (``cand_valid`` to a clock gate's enable)
     - met
   * - Hold at FF
     - -22.9 ps, 6 endpoints
     - -45.5 ps, 278 endpoints
     - -24.8 ps, 169 endpoints
   * - Slew over 0.32 ns at SS
     - 203 pins
     - 50 pins (worst ``wire6122/A`` 0.527 ns)
     - 29 pins (worst ``wire6124/A`` 0.535 ns)
   * - Clocks
     - port skew 63.4 ps at FF
     - port skew 65.4 ps at FF, clock slew 63.7 ps at TT on 4 pins
     - pass
   * - Static IR drop
     - 49.7% VSS, 4.6% VDD
     - 4.87% VSS, 5.50% VDD
     - 4.88% VSS, 5.50% VDD
   * - LVS, macros
     - open (early batch views)
     - pass
     - pass
   * - DRC
     - 503 M6.W.2 and 436 M7.W.2 markers
     - pass (287 of 1,431 windows)
     - pass (260 of 1,296 windows)
   * - Equivalence, RTL, gate-level simulation, crossings, structure, power, grid
     - pass
     - pass
     - pass

A's hold misses at FF run from the candidate buffer's input registers, which are also its
earliest port registers (``u_cand/in_alloc_max_dist[9]`` at 342.2 ps against a mean of
407.6 ps), into the queue entries. The IR drop now peaks inside the slices' outlines rather
than on a rail without vias. Neither was examined further in this round. The grid's smaller
via arrays cleared the M6 and M7 width rules in both revisions. Both runs end FAIL rather
than OPEN only on pending rows with nothing left under them, which are removed since, and on
the level check, which reads the batch partition's own run as OPEN.

Flat timing and the clock tree across the hierarchy
---------------------------------------------------

``make flat-timing clock-tree-report TOP_REVISION=A`` at 717ff88 on the extracted sign-off
of A, the batch partition's sixth build and the slice's ECO variant:

.. code-block:: text

   mode   corner  setup ps   hold ps
   func   slow        -2.1      -9.0
   func   fast       196.2     -45.5
   shift  slow       944.7      -9.0
   shift  fast      1059.4     -16.2
   u_batch          0.2 / 27.1 (func slow)     196.2 / -8.9 (func fast)
   slow core_clk: 49919 sinks, insertion delay 543.7 to 684.4 ps, skew 140.8 ps
   fast core_clk: 49919 sinks, insertion delay 363.7 to 477.6 ps, skew 113.9 ps

Against A's third build, flat setup went from -292.6 ps to -2.1 ps, the latest insertion from
737.7 ps to 684.4 ps and the skew at SS from 162.5 ps to 140.8 ps. All three still miss. The
latest register is the batch partition's ``u_result.read_ptr[0]``, which also sets that
partition's port skew.

What we would fix first
-----------------------

* The top's ECO on each revision (hold at FF, the one setup endpoint, the slew pins), from
  its sign-off parasitics. ``make eco-top-A TOP_CORES=4`` on this build repaired 399 hold
  endpoints with 320 buffers and routed 654 nets again, then stopped in the filler placement
  after the route (``DPL-0005`` one overlap, ``DPL-0033`` detailed placement checks failed).
  The overlapping cell was not found in this round.
* The batch partition's ECO with the machine's memory to itself, and the top's views taken
  from it.
* The IR drop inside the slices' outlines: where the top's grid meets the slices' M6 pins.
* The batch partition's latest registers (``u_result.read_ptr``), which set the insertion
  delay and the skew across the hierarchy.
