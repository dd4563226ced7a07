Batch partition, fourth detailed route, ECO and sign-off
========================================================

The batch partition's detailed route was run again, whole, on the global route of its third
rebuild (commit 82302a9 for the stages up to global route, which had repeated the figures of
commit c3cc877 exactly), with ``make route-batch_partition PARTITION_CORES=8`` at commit
129ca77. The only change in the flow is a marker report after every iteration
(``DETAILED_ROUTE_ARGS`` in the partition's ``config.mk``), which does not change the route.
This time the route had the machine's memory to itself apart from the top's rebuild (12 GB)
and the slice's sign-off, so it was not paused or stopped.

Detailed route
--------------

The route converged in nine iterations, 2 hours 23 minutes in all on 8 threads
(``5_2_route`` 8,598 s, 30.0 GB at its peak):

.. code-block:: text

   iteration      0       1      2     3    4    5   6   7   8
   markers   32,793   7,289  5,645   474   86   18   2   2   0
   minutes     34.9    41.5   29.5  16.8  2.5  2.9 0.4 0.2 1.8
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 941977 um.
   Total number of vias = 951787.
   [INFO ANT-0002] Found 0 net violations.

The first iteration left the same 32,793 markers as the stopped route of the third rebuild
(run record: Batch partition, third detailed route), so the router repeats itself on the same
database. The second iteration, where that route had been stopped, brought them to 7,289,
against 12,003 in the second build's route on the older placement (run record: Batch
partition to GDS). The earlier routes were stopped for memory and time, not because they had
stopped converging.

Where the markers lay after the second and fourth iterations (``scripts/drc_markers.py`` on
the router's per-iteration reports):

.. code-block:: text

   after iteration 1: 7,289 markers in 770 tiles of 5 um
     2244  Lef58EolKeepOut on M2        869  Metal Spacing on M3      612  Lef58EolKeepOut on M4
      525  Lef58SpacingEndOfLine on M2  478  Lef58EolKeepOut on M3    405  Short on M2
     densest tiles: x 275 to 280 um, y 35 to 40 um (155); x 275 to 280, y 30 to 35 (130)
   after iteration 3: 474 markers in 57 tiles
      150  Lef58EolKeepOut on M2         57  Short on M2               47  Lef58EolKeepOut on M3
     densest tiles: x 275 to 280 um, y 35 to 40 um (86); x 290 to 295, y 30 to 35 (59)

The last markers cleared in one band, x = 270 to 300 um in the middle rows, where the
partition's horizontal layers are fullest.

A placement with cell padding (one site each side in global and detailed placement, density
0.50, flow variant ``pad``) was taken through global route beside the route, as a fallback in
case the route stalled. Its global route was much the same (0 overflow, M2 53.9%, M4 59.1%,
M6 51.8%, 1,082,426 um) and it was not routed, since the base route converged.

Final report
------------

``make final-batch_partition PARTITION_CORES=8`` wrote the GDS. The floorplan check then
failed on utilization, as it is written to for a routed block outside the specification's
52% (plus or minus 2 points), and the Vt-mix report after it did not run:

.. code-block:: text

   utilization 43.2% (11989 um2 of cells in 27734 um2 of rows), target 52%, allowed 50.0 to 54.0 in the routed block
   FAIL utilization: 43.2% outside 50.0 to 54.0

The outline was sized for routing, not for the utilization target (run records: Batch
partition routing; Batch partition to GDS), and the miss stands in ``signoff/pending``.

The flow's final report (every corner, extracted parasitics read for each) gave:

.. code-block:: text

   setup slow   WNS    -81.2 ps  TNS    -2578.1 ps  failing 233
   hold  slow   WNS     21.3 ps  TNS        0.0 ps  failing 0
   setup fast   WNS    143.0 ps  TNS        0.0 ps  failing 0
   hold  fast   WNS     -4.2 ps  TNS      -13.1 ps  failing 5
   register clock arrival at SS 372.1 to 512.5 ps (rise), 140.4 ps of skew

Setup at global route had been +0.4 ps on estimated wires. The worst paths after routing end
in slow edges on lightly sized cells (an AO21x1 into 16 fF with a 256 ps edge on the intake's
head-valid path, -81.2 ps) and on the gather responses' port (``gather_rsp_valid[0]``, whose
input drives 25 fF, -41.6 ps).

Timing ECO, stopped
-------------------

``make eco-batch_partition ECO_VARIANT=eco`` (``flow/common/eco.tcl``) repaired the routed
database against its extracted parasitics, with every placed cell locked:

.. code-block:: text

   worst slack max -81.19, worst slack min 0.38 (on entry)
   [INFO FLW-0951] eco: 15 scan ports buffered
   repair_design: 414 slew violations, 163 cells resized, 303 buffers in 356 nets
   repair_timing: 636 setup endpoints; 121 cells resized, 2 cloned; 120 hold buffers
     final | -29.844 | u_dispatch.g_output_lane[4].u_lane_gate.u_icg/ENA (3 endpoints left)
   legalization: max displacement 3.1 um
   [INFO FLW-0950] eco: 1547 nets routed again

What is left after the repair is the dispatch lanes' clock-gate enables, where the tree
clocks the gate about 190 ps before the register that drives its enable (the final report's
setup skew of 160 to 230 ps on ``u_dispatch.output_valid`` to ``g_output_lane[3].u_lane_gate``).

The ECO did not finish. Its first run reached 32.5 GB in its detailed route and was killed by
the kernel for memory while the top's sign-off of revision B ran beside it. The second, on 12
threads with the machine to itself, had 15,474 markers at 90% of its first router iteration
after 16 minutes, which at the whole route's pace means about two more hours, more than the
time left before the results had to be written up. It was stopped, and the batch partition
hands its base flow's database to the top and to sign-off. The ECO rebuilds from committed
files with the same command, and needs about 33 GB and two to three hours.

Views and whole sign-off
------------------------

``make abstract-batch_partition`` wrote the routed views from the base flow's database, one
corner a session. Their inside insertion (midway between the largest minimum and maximum
clock-tree path of the slow view) is 404.7 ps, against 390.9 ps in the early views that the
top was balanced to.

``make signoff-batch_partition SIGNOFF_CORES=7`` (variant ``base``, at commit c500232), beside
the top's two sign-off runs. What it found first:

.. code-block:: text

   OPEN  equiv        4 of 5 items passed
         fail registers: 1 of 15962 registers' next states differ from the synthesised netlist: u_result.head_wait[13]
   OPEN  gatesim      12 of 22 items passed
         fail final/test=workload,seed=1: ... BENCH FAIL test=workload cycle 15684: drain: ray 7 never returned its hit
         fail final/test=slots,seed=11: ... committed hit is not the best result
   OPEN  slack        27 of 30 items passed
         fail setup/func/SS: -0.081185 ns, u_queue.search_busy$_SDFF_PN0_/QN to u_intake.head_valid[3]$_SDFFE_PN0P_/D; 232 of 32516 endpoints miss
         fail hold/func/FF: -0.003845 ns, gather_rsp_inst[133] to u_gather.g_response[3]...entry_q[13]$_DFF_P_/D; 5 of 32516 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1798 pins over; worst _67858_/A1 0.4787 ns (at most 0.32)

Structure, crossings, placement, LVS, grid, parasitics and corners passed, and the pending
rows that had held them open (no final database) were removed.

The wrong register
~~~~~~~~~~~~~~~~~~

To find the stage that changed the function, the same equivalence check was run alone on
earlier databases of the same build (``signoff run signoff/batch_partition.toml --only equiv
-D variant=stage_3_place`` and ``stage_4_cts``, folders whose ``6_final.odb`` links to the
stage's database). The placed database passes (only the pending row fails, as nothing fails
under it) and the tree's database differs on the same register. A trace of the register's
input cone in both databases shows one pin moved:

.. code-block:: text

   3_place.odb  ... _82034_(NAND2x1) pin A <- load_slew3859(BUFx6f) pin A <- u_result.row_mask[13] via _01426_
   4_cts.odb    ... _82034_(NAND2x1) pin A <- load_slew3859(BUFx6f) pin A <- u_result.row_mask[55] via _00391_

``load_slew3859`` is a buffer that placement's repair put on the QN of ``row_mask[13]``, the
last flop of a chain, and it fed both ``scan_out`` and that flop's logic. The post-tree scan
reorder (``flow/common/scan_reorder.tcl``) walked from ``scan_out`` back through buffers to
find where to move the chain's tail, and moved this buffer's input to the new last flop,
``row_mask[55]``. The three pin swaps of the tree stage's repair were checked as well; all
three are between equivalent inputs. The reorder now stops below any buffer whose output has
other loads (commit 2badfb8). Run alone on the placed database, the reorder moved
``load_slew3859/A`` before the fix and leaves it now; the other 32 non-scan pins that it moves
are inputs of buffers that drive only the scan path. The slice's chains had no such buffer,
and its equivalence passes.

The routed database keeps the wrong connection, so the partition has to be built again from
its tree (about 15 minutes to global route, 2.5 hours of detailed route, and the ECO).

What we would fix first
-----------------------

* Build again from the tree with the fixed reorder, then the ECO with the machine to itself
  (33 GB), and sign off the ECO variant.
* The slow edges after routing (1,798 pins over 0.32 ns at SS) come from cells sized on the
  placement estimate. The ECO's repair_design fixes most of them; a SLEW_MARGIN in the flow's
  repair before routing would leave fewer for it.
* The dispatch lanes' clock-gate enables, where the tree clocks the gate about 190 ps before
  the register that drives the enable, are what the ECO could not repair (-29.8 ps): the
  enable needs a register clocked from the gate's own branch, or the gate a later tap.
