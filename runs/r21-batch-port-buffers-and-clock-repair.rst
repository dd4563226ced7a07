Batch partition, sixth build: port buffers at their pins, clock repair with the tree's buffer
=============================================================================================

The build folder started empty again, and both partitions were built from committed files
at commit 30baf5a (``make final-LEVEL PARTITION_CORES=8`` for the batch partition, 4 for the
slice). This machine ran each stage several times faster than the last one (the batch
partition from synthesis to placement in 6 minutes, its first detailed-route iteration in 12).

The slice came back with its third build's figures once more: setup +10.4 ps at SS and hold
-8.4 ps at FF on two scan-in paths in its final report, and +10.3 ps and +7.8 ps after its ECO
(``make eco-ray_slice``).

The batch partition's fifth build was open at sign-off on 142 slew pins at SS and on port
skew (run record: Batch partition, fifth build). Both causes were found on this rebuild's
databases, and the partition was placed and routed again with the fixes.

Output port slew
----------------

Every pin on the sign-off's slew list was the output of an output port buffer. On the global
route of this rebuild (fifth-build settings), a scratch script listed each output port's
buffer, its distance from the pin and its slew with the global route's parasitics:

.. code-block:: text

   port               buffer              distance   slew at SS
   disp_dist[119]     BUFx2_ASAP7_75t_L   184.1 um   291.0 ps
   result_action[7]   BUFx2_ASAP7_75t_L   196.8 um   289.3 ps
   result_dist[122]   BUFx3_ASAP7_75t_R   226.7 um   284.5 ps
   109 of 1,205 outputs over 256 ps (the limit less the flow's 20% margin)

The global placer puts a port buffer anywhere on the line between its pin and its logic, and
it had put most of them by the logic. The long wire was then the one from the buffer to the
pin. The flow's repair does not buffer that net: with a 240 ps limit set on the ports at
global route, the ports still read up to 700 ps (``status_error``) after it. Routed, those
nets came out about 1.34 times slower than the estimate (0.389 ns at sign-off against
0.290 ns).

``port_buffers.tcl`` now moves each port buffer beside its pin before the placement repair,
so the long wire is an inner net that repair buffers. At this build's global route:

.. code-block:: text

   [INFO FLW-0962] port buffers: 2292 moved beside their pins
   worst output buffer 38.4 ps at SS, 0 of 1,205 over 256 ps

The 240 ps limit on the outputs stays in the global route's hook.

Clock tree
----------

The clock wire bound after the tree (``CTS_CLOCK_WIRE_MAX``) keeps the gated queue entries'
clock slew under the limit. In the fifth build its repair picked its own buffers (14 LVT
BUFx4f and 9 LVT BUFx6f among 160), and the queue entries behind them became the latest port
registers. We tried the tree builder's own options on the same placement, each on the tree
stage only, with the flow's placement estimate at SS. "Port registers" are those on a path
from an input or to an output, judged against their mean as sign-off does (within 58.8 ps).

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst clock pin slew
     - Clock nets over 60 um
     - Port register arrivals (mean)
     - Port registers over
   * - Fifth build's settings (wire bound 60 um, free buffer choice)
     - 42.3 ps
     - 0
     - 392.4 to 500.9 ps (443.3)
     - 0
   * - Sink cluster diameter 30 um, no bound
     - 97.3 ps
     - 87
     - not taken
     - not taken
   * - Buffer distance 60 um, no bound
     - 93.4 ps
     - 83
     - 358.3 to 432.3 ps (388.5)
     - 0
   * - Clock gates copied per 40 um run of registers, no bound
     - 50.9 ps
     - 13
     - 401.7 to 503.6 ps (434.8)
     - 6
   * - Gate copies and buffer distance 60 um
     - 50.9 ps
     - 14
     - 362.1 to 452.9 ps (388.0)
     - 17
   * - Buffer distance 60 um and the bound with BUFx12 SLVT only
     - 42.3 ps
     - 0
     - 371.2 to 490.4 ps (417.0)
     - 5
   * - Wire bound 60 um with BUFx12 SLVT only (kept)
     - 42.3 ps
     - 0
     - 392.4 to 499.3 ps (444.1)
     - 0

Neither the cluster diameter nor the buffer distance shortens the long nets. They are the
branches inside a gated subtree: 328 of the 592 clock gates drive registers spread over more
than 60 um, up to 149 um in x for a queue entry's twelve flops and 154 um for a dispatch lane's
88. Copying the gates (a scratch script, not kept) fixed the slew but moved the free registers
away from the mean. The build keeps the bound, whose repair now takes only the tree's BUFx12
SLVT. The table's rows are all on the first placement of this rebuild. The scratch scripts
that measured them were not kept.

Routing and final report
------------------------

The partition was placed again from its global placement with both changes (``make
place-batch_partition`` then ``make final-batch_partition``, 8 threads, at commit 579fbac with
the hook's comment edited after). Figures against the fifth build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth build (815298a)
     - Sixth build (579fbac)
   * - Tree, setup at SS / hold at FF (ps)
     - +28.2 / +7.7
     - +46.4 / +7.9
   * - Port registers beyond 58.8 ps of their mean, tree estimate
     - not taken
     - 1 (379.5 ps against a mean of 438.8 ps)
   * - Global route, setup at SS / hold at FF (ps)
     - +45.3 / +4.9
     - +53.6 / +5.1
   * - Global route usage, M2 / M4 / M6, overflow
     - 54.8% / 60.4% / 50.9%, 0
     - 54.9% / 61.1% / 50.4%, 0
   * - Wire length after global route (um)
     - 1,093,085
     - 1,088,969
   * - Detailed route
     - 8 iterations, 0 markers
     - 9 iterations, 0 markers, 56 min 37 s, 30.7 GB
   * - Final report (extracted), setup at SS (ps)
     - -1.3 (1 endpoint)
     - +0.2
   * - Final report (extracted), hold at FF (ps)
     - -0.4 (5 endpoints)
     - -5.2 (10 endpoints, 24.5 ps in all)
   * - Utilization (floorplan check, final)
     - 43.6%
     - 43.5%

.. code-block:: text

   iteration      0      1      2    3   4   5   6   7  8
   markers   32,685  7,867  6,668  435  77  37  34  34  0

Setup again lost about 50 ps between the global route's estimate and extraction, which the
60 ps setup margin only just covers. The hold misses go to the partition's ECO, which is now
its hand-off variant.

The stage scripts are make dependencies of the flow's stages. An edit to a comment in the
global route's hook, made while the detailed route ran, made ``make final-batch_partition``
start the global route again after the route had finished. That run was stopped, and the
route's databases were given new dates in stage order, since their inputs' content had not
changed.

ECO
---

``make eco-batch_partition ECO_VARIANT=eco PARTITION_CORES=8`` read the flow's extracted
parasitics and found what the final report gives, plus the slew that extraction adds:

.. code-block:: text

   worst slack max -19.47
   worst slack min -5.18
   [INFO FLW-0951] eco: 15 scan ports buffered
   [INFO RSZ-0034] Found 473 slew violations.
   [INFO RSZ-0038] Inserted 450 buffers in 367 nets.
   [INFO RSZ-0094] Found 1152 endpoints with setup violations.

Its detailed route did not converge quickly (14,218, 892, then 23,972 markers in the third
iteration) and was killed by the kernel for memory after 13 minutes of that iteration, at
31.9 GB, when both top revisions' detailed routes had started beside it. The ECO has not run
to the end, so the partition hands the top its base flow, whose hold misses at FF stay open.

A second run had the machine to itself (``make eco-batch_partition ECO_VARIANT=eco
PARTITION_CORES=12``, 34.7 GB at its peak). Its detailed route converged slowly, and it was
stopped during its sixth iteration, after about an hour, because it could not have been
signed off in the time left:

.. code-block:: text

   iteration      0    1       2      3      4
   markers   14,218  892  35,855  8,812  7,791

The ECO's route of 367 repaired nets and 15 scan port buffers disturbs far more of the
partition than those nets. Its marker count climbed again in the third iteration, as in the
first run. Where those markers lie was not read.

Sign-off
--------

``make signoff-batch_partition SIGNOFF_CORES=4`` on the base flow (the bench of f7aab12) took
41 minutes beside both top routes. It passes 23 checks, DRC, LVS, IR drop, equivalence,
gate-level simulation and mutants among them, and is open on four:

.. code-block:: text

   OPEN  slack       fail hold/func/FF: -0.005181 ns, u_dispatch.g_store[0].handle_q[19]$_DFF_P_/QN
                          to u_dispatch.g_output_lane[6].ray_q[6]$_DFF_P_/D; 10 of 32516 endpoints miss
   OPEN  electrical  fail slew/func/SS: 69 pins over; worst output1688/A 0.3963 ns (at most 0.32),
                          _76083_/Y 0.3922 ns
   OPEN  clocks      fail port_skew/func/SS/core_clk: 0.078519 ns (at most 0.0588),
                          u_result.read_ptr[0]$_SDFFE_PN0P_/CLK at 0.4932, mean 0.4147; 90 of 5390 over
                     fail slew/func/TT: 68.467 ps (at most 60),
                          u_queue.g_type[1].u_queue.g_entry[24].odd_q[10]$_DFF_P_/CLK; 4 of 15962 over
   OPEN  record      runs/signoff.csv has no row for batch_partition

.. list-table::
   :header-rows: 1

   * - Item
     - Fifth build (815298a)
     - Sixth build (579fbac)
   * - Setup at SS
     - -1.25 ps, 1 endpoint
     - met
   * - Hold at FF
     - -0.43 ps, 3 endpoints
     - -5.18 ps, 10 endpoints
   * - Slew over 0.32 ns at SS
     - 142 pins, all port buffer outputs
     - 69 pins
   * - Clock slew at TT
     - 47.3 ps (passes)
     - 68.5 ps on 4 pins
   * - Port skew at SS
     - 89.5 ps, 3 registers
     - 78.5 ps, 90 registers

The port buffers took the slew list from 142 pins to 69. The two worst are now an output
buffer's input (the long net from the dispatch logic into ``output1688``) and a logic cell's
output, so we take the rest to be long inner nets whose routed slew exceeds the global
route's estimate, as the port nets' did. The 69 pins were not listed one by one. The
clock changes did not help. The bound's SLVT buffers left four queue-entry clock pins at
68.5 ps at TT, where the fifth build's mixed buffers read 47.3 ps, and the port registers'
arrivals spread wider.

What we would fix first
-----------------------

* The ECO, with the machine's memory to itself, for the ten hold endpoints and the 69 slew
  pins on extracted parasitics.
* Long nets: a slew target at global route that allows for the third that extraction adds on
  nets over about 150 um, rather than a margin on every net.
* The clock: the fifth build's free buffer choice for the wire bound back, and the port
  registers' spread taken on by moving the latest ones (``u_result.read_ptr``) to earlier
  leaves after the tree.
