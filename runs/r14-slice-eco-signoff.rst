Ray slice, third build: ECO and sign-off
========================================

The machine was replaced, so the slice was built again from a clean ``build/`` with ``make
final-ray_slice PARTITION_CORES=4`` at commit 82302a9 (the flow of the third build, chains in
clock order, run record: Ray slice, second build to GDS), then ``make eco-ray_slice
PARTITION_CORES=4``, ``make abstract-ray_slice PARTITION_CORES=3`` and ``make signoff-ray_slice
SIGNOFF_CORES=3``, with the top's routes beside it on the machine.

Base build
----------

The rebuild gave the same figures as the third build at 846caf5: 55.0% of the rows
(5,911 um2 of cells in 10,755 um2), SLVT 8.1% of the cells, and in the flow's final report:

.. code-block:: text

   setup slow   WNS     10.4 ps  TNS        0.0 ps  failing 0
   hold  slow   WNS     14.5 ps  TNS        0.0 ps  failing 0
   setup fast   WNS    268.1 ps  TNS        0.0 ps  failing 0
   hold  fast   WNS     -8.4 ps  TNS      -15.1 ps  failing 2
     233.2         network latency u_cand_queue.entry[896]$_DFF_P_/CLK
             319.7 network latency u_memories.g_pair[1].u_dist.u_macro/rclk

The detailed route took 3 hours 14 minutes on 4 threads (14.4 GB at its peak), the machine
shared with the batch partition's and the top's routes: 12,142 markers after the first
iteration, then 1,677, 1,024, 38, 12 and 12 (end-of-line and spacing on M2 and M3 beside VSS
straps, in four places), and 0 after the seventh, a stubborn-tiles iteration.

ECO
---

The ECO (``flow/common/eco.tcl``) now also buffers every ``scan_in`` port whose net reaches
a flop with no buffer, since the whole sign-off of the previous ECO variant failed the port
buffer check on ``scan_in[15]``:

.. code-block:: text

   [INFO FLW-0951] eco: 11 scan ports buffered
   [INFO FLW-0953] eco: 0 SRAMs given a clock buffer
   [INFO RSZ-0046] Found 27 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   [INFO FLW-0950] eco: 75 nets routed again
   [INFO FLW-0955] eco: max slow worst 10.445867 total 0.0 failing 0
   [INFO FLW-0955] eco: min slow worst 21.423168 total 0.0 failing 0
   [INFO FLW-0955] eco: max fast worst 266.562225 total 0.0 failing 0
   [INFO FLW-0955] eco: min fast worst 8.030215 total 0.0 failing 0

The ECO's detailed route of the 75 changed nets is much slower than the nets warrant, since
the router's first iterations walk the whole block: 376, 205, 200 and 0 markers over four
iterations, the whole ECO taking 1 hour 52 minutes on 4 threads with the machine fully
loaded. The flow's final report on the ECO variant:

.. code-block:: text

   setup slow   WNS     10.3 ps  TNS        0.0 ps  failing 0
   hold  slow   WNS     21.2 ps  TNS        0.0 ps  failing 0
   setup fast   WNS    266.6 ps  TNS        0.0 ps  failing 0
   hold  fast   WNS      7.8 ps  TNS        0.0 ps  failing 0

Whole sign-off of the ECO variant
---------------------------------

``make signoff-ray_slice SIGNOFF_CORES=3`` (variant ``eco``, at commit b944c77) took 58
minutes beside the top's sign-off and routes:

.. code-block:: text

   SIGNOFF FAIL ray_slice (not signed off): 25 passed; failed: slack, electrical; open: record
   fail pending/*: nothing fails under the pending row ray_slice:slack: remove the row
   fail pending/*: nothing fails under the pending row ray_slice:electrical: remove the row
   figures: ... cell_area_um2=5846.3 wire_length_um=2.7224e+05 power_mw=66.305
            period_ns=1.176 setup_slack_ns=0.010333 hold_slack_ns=0.006975 timed_endpoints=31940

Both failures say only that the slice now meets what the two rows had left open: setup
(+10.3 ps at SS) and hold (+7.0 ps, the worst corner) in both modes, and the port-buffer and
slew checks. The rows are removed. DRC, LVS, routing, clocks, IR, equivalence, gate-level
simulation, mutants and coverage pass. The power figure rests on the typical-only SRAM
views, so it is an estimate. The record item waits for a run with ``--record``, whose row in
``runs/signoff.csv`` is committed.

Recorded run
------------

With the two rows removed, ``signoff run signoff/ray_slice.toml -D variant=eco -j 3 --record
--out build/signoff/ray_slice-record`` (at commit b944c77, 51 minutes) wrote the run's 23
figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL ray_slice (not signed off): 27 passed; failed: record
   fail pending/*: nothing fails under the pending row ray_slice:record: remove the row
   note: 23 figures were written to runs/signoff.csv, not compared

Every other check passed. The ``ray_slice:record`` row is removed and ``runs/signoff.csv`` is
committed, so the slice has no pending row left. A further whole run, which would compare
its figures with the recorded ones, has not been made yet, so the slice is not yet signed
off.

Whole run against the record
----------------------------

``make signoff-ray_slice SIGNOFF_CORES=3`` (variant ``eco``, the same routed database, at
commit ec690ee) took 51 minutes beside the batch partition's detailed route and the top's
rebuild, and compared its figures with the recorded row:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       25 of 25 items passed
   figures: ... cell_area_um2=5846.3 wire_length_um=2.7224e+05 power_mw=66.305
            period_ns=1.176 setup_slack_ns=0.010333 hold_slack_ns=0.006975 timed_endpoints=31940
   SIGNOFF PASS ray_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice is signed off in this form: its ECO variant, with the figures of the recorded run.
The power figure (66.3 mW) rests on the typical-only SRAM views and stays an estimate. The
log is ``build/logs/slice_signoff6.log`` of that run; it is not committed.
