Layout of the owed-hit RTL, first partition runs
================================================

The RTL of 406241e (run record: Results behind backed-up hits, and the two-candidate rate)
changes the slice only, and every level was laid out again from it: ``make signoff`` from a
fresh clone at 406241e with an empty build folder. It did not run to its end, and this
record gives what it reached and why it stopped.

What stopped it
---------------

The batch partition's detailed route was killed twice by the kernel for memory:

.. code-block:: text

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 41789 violations.
       elapsed time = 00:03:29, memory = 27186.37 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 5989 (openroad.bin) anon-rss:24724092kB

The first time, a CI run (``.ci/run``, about 5 GB) shared the machine with the route (29 GB
at its peak), the top's route (11 GB) and the slice's ECO (16 GB). The second time, the
slice's sign-off (6 GB and growing) and the top's route ending together left no room. The
graph's own budget (release graph, threads of each step) counts the routes and the top's
steps but not a CI run beside them, and lets a partition sign-off start while the batch
partition routes. A step of the graph was then stopped by hand, and the stop reached the
whole graph. The remaining steps were run one at a time by hand from the same clone
(``make handoff-batch_partition``, ``make signoff-ray_slice``, ``make final-top-A``).

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Floorplan check
     - 51.5% of rows (5,538 um2), allowed 47.1 to 56.0
   * - Placement
     - setup +84.5 ps (ideal clocks), 52.6% (5,656 um2)
   * - Clock tree
     - setup +25.5 ps at SS, hold +8.0 ps at FF
   * - Base route
     - 0 markers, setup +30.9 ps at SS, hold +2.1 ps at FF, 54.7% of rows, IR drop 0.69%
   * - ECO
     - no marker net, 242 nets routed again, 0 markers; setup +39.0 ps at SS, hold +7.0 ps
       at FF (flow's own timing, extracted wires)
   * - Sign-off of the ECO variant (``make signoff-ray_slice``)
     - 27 checks pass, among them slack (setup +35.9 ps, hold +8.2 ps), clocks, electrical,
       IR, DRC, LVS, routing, equivalence, gate simulation, coverage and mutants; cell area
       5,829.5 um2, 36,421 cells after synthesis. SIGNOFF FAIL on ``record`` only: the
       recorded figures are those of 6d1c257 (``bench_candidates_per_kcycle`` 1,576 against
       1,528, ``synth_cells`` 36,421 against 35,024, ``cell_area_um2`` 5,829.5 against
       5,644.2, ``bench_lanes_per_batch_x10`` 167 against 172)

The record's row was renewed from this layout by ``signoff run signoff/ray_slice.toml -D
variant=eco -j 3 --record``, since the changes are those of the RTL change, not drift:

.. code-block:: text

   SIGNOFF PASS ray_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
     levels, faults, record

The bench of that run is the one at 406241e. The bench changes of fd9a963 and 6d644d8 add
steps to the ``protocol`` and ``resets`` runs only and change none of the recorded figures'
runs.

Top, revision A
---------------

Routed against the early views of the new slice and of the batch partition (their tree-stage
databases): 0 route markers, worst setup +23.1 ps and 3 hold violations in the flow's own
final report (placement-era views, before the top's ECO), GDS written.

Not reached in this run
-----------------------

The batch partition's route (its third start was in its eighth iteration when this record
was written), ECO, views and sign-off; the top's extraction against routed views, ECOs,
sign-offs and views; revision B's route; and the project's own checks of the new layout.
None of their figures is claimed here.
