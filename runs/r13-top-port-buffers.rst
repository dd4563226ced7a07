Top port buffers, clock feeds and routing
=========================================

Revisions A and B of the top were built again from synthesis on a new machine, at commit
82302a9 and, from the global route that passed on, d01baa7, against early views of both partitions written
from their clock-tree databases of the same rebuild (``make abstract-early-ray_slice`` and
``abstract-early-batch_partition``). Every top run had ``SLICE_VIEWS=build/ray_slice/abstract_4_cts
BATCH_VIEWS=build/batch_partition/abstract_4_cts``; placement, the tree and global routing ran
on 2 threads (``TOP_CORES=2``), the detailed route of A on 6 and of B on 4. Figures before
routing are the flow's own timing at the placement or global-route estimate against those
views, so they are estimates.

Three changes since the previous top runs (run record: Top routing against early partition
views) are in it.

* Every ``disp_`` and ``res_`` port (1,096) gets one fixed BUFx2 in the four rows kept under
  the batch partition, straight under its pin (``feedthrough_buffers.tcl``), in place of no
  buffer at all. Sign-off asks for a buffer at every port that switches.
* Buffers on the slices' hit links join the hit collector's fence only when their whole tree
  lies in it, and members still outside are moved to the fence's nearest point before each
  legalization (``fence_hit.tcl``).
* M2 to M4 are taken out of the channels between slices at global routing, so that the clock
  feeds to the north strip run up the channels on M5 and M7 (``grt_pre.tcl``).

Placement and tree
------------------

.. code-block:: text

   [INFO FLW-0972] port buffers: 1096 ports buffered in the rows under the batch partition (8 off centre by up to 8 sites), blocked from y = 1.08 to 2.16 um
   [INFO FLW-0978] port buffers: 1096 in their region under the batch partition
   A: [INFO FLW-0941] hit fence: 168 new cells joined, 5340 in the fence, 0 moved inside it
   B: [INFO FLW-0941] hit fence: 165 new cells joined, 5337 in the fence, 4 moved inside it

``make check-top-revisions TOP_REVISION_STAGE=3_place`` passed on the placed A and B (362
north, 1,096 south and 372 west pins the same, 89 east pins in order, nothing of B in the
strip). The tree balanced the top's registers and clock gates to the partitions' clock pins
plus their inside insertion (batch partition 390.9 ps, slice 235.7 ps in the early views):
arrivals of 567.9 to 589.6 ps in A and 567.7 to 591.8 ps in B at the slow corner after the
last balancing round (placement estimate).

Global route
------------

A's first global route, with the platform's 25% reserve on every layer, kept all 382 trunk
nets on M5 to M7 but ended with overflow in one gcell column of the north strip. B's first
global route, with the same settings, was still in its fifth round of extra iterations after
45 minutes and was stopped:

.. code-block:: text

   M4             1084528        192824           17.78%             1 /  0 /  1
   M6              781906         86257           11.03%             3 /  0 / 68
   Total          6325757        697980           11.03%             4 /  0 / 69
   bbox = (244.5300, 255.9300) - (245.1000, 256.5000)   (and five more gcells at x = 244.5 to 245.1 um)
   [ERROR GRT-0116] Global routing finished with congestion.

The column lies on an M5 strap pair whose via landings cut M6 tracks, over 263 hold buffers
and 107 scan flops in a 10 by 13 um box of the candidate distribution. The router itself
asked for a reserve of 22%. M4 and M6 now keep 20% (``grt_pre.tcl``), and both revisions
routed without overflow:

.. list-table::
   :header-rows: 1

   * - Figure (global route, early views)
     - A
     - B
   * - Overflow
     - 0
     - 0
   * - Wirelength (um)
     - 442,242
     - 450,046
   * - Trunk nets with guides off M5 to M7
     - 9 of 382
     - 11 of 415
   * - Setup at SS after repair (ps)
     - -44.4 (``disp_ready``)
     - -21.2
   * - Hold after repair (ps)
     - +14.2
     - +14.5
   * - Hold buffers after the tree / at global route
     - 509 / 1,645
     - 9,853 / 1,501

A's worst setup path runs from the ``disp_ready`` port through its fixed BUFx2 into the batch
partition's pin, whose early view gives 27.7 fF: a 175 ps edge and 90 ps in the buffer. The
port buffers are held from sizing, so the flow cannot mend it; sizing each one to its
partition pin's load in ``feedthrough_buffers.tcl`` is the fix. The 1,645 hold buffers at A's
global route were stopped by one scan input of the candidate distribution
(``u_cand/slice_cand_inst[46]`` SI, -85.7 ps before repair), whose repair the flow could not
finish.

Detailed route
--------------

A's first iteration took 48 minutes on 6 threads (11.1 GB at its peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6747.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0     59      0    124      0     50      0     23      0
   EOL                  0      0    250      0     51      0     59      0     15      0     27      0      2
   Metal Spacing        0      0    147      0    353      0    166      0     61      0    160      0      7
   Recheck              8      0    930      0    669      0    184      0     27      0      8      0      0
   Short                0      1    673     22    185      3    200      5     56      4    113      2      5
   eolKeepOut           0      0   1446      0    200      0    297      0     51      0     90      0     14

The route converged: 6,747, 1,079, 666, 21, 3 and 3 markers after the first six iterations
and 0 after the seventh, in 2 hours 57 minutes on 6 threads (12.2 GB at its peak), with the
machine shared with the slice's ECO and B's route. It left 397,223 um of wire and 268,180
vias. B's first iteration took about an hour on 4 threads and left 8,291 markers; its route
was still running at landing.

Revision A's final stage (``make final-top-A``: fill, extraction, the flow's final report,
GDS) then ran. Its layout dump for the revision check stopped on the routed wires at first
(``dbWire getBBox`` returns a ``std::optional`` that the Tcl binding cannot read) and now
decodes each wire; the dump holds 32,581 routed nets. The flow's final report, on the
extracted wires with the early partition views, is an estimate:

.. code-block:: text

   tns max -78.51
   wns max -37.05      u_cand/in_alloc_ray[1] -> u_cand/u_queue/g_entry[3].u_gate/u_icg_part3 (enable, slow)
   hold    -90.77      scan_en -> u_reset/u_core_sync/u_sync/stage1 SE (slow)
   core_clk period_min = 1213.05 fmax = 824.37

Both misses come from the top's clock balancing: the queue's gate is padded by five BUFx4 to
1,420 ps of arrival and its enable has 76.8 ps of setup time, and the reset synchronizer's
clock in the west column is padded by fourteen BUFx4 to 558.5 ps, so the ``scan_en`` port's
budget reaches it 91 ps early. What we would fix first is that padding: the balancing pads
every register of the top to the partitions' latest pin, where the registers that talk only
to ports and to each other need no such delay.

Whole sign-off of revision A
----------------------------

``signoff run signoff/hit_scheduler.toml -D revision=A`` ran on A's final database at commit
b944c77, with the batch partition's early views (``-D batch_views=build/batch_partition/abstract_4_cts``)
and the slice's routed views of its ECO variant. ``make signoff-top-A`` was not used: with the
slice's routed views newer than the top's tree, make rebuilds the top from its tree, since the
views are prerequisites of that stage, and that rebuild was stopped before it wrote anything.
What the run found, item by item, stands in ``signoff/pending``. In short:

* The netlist reader stopped on the final netlist: net and cell ``clock_drop_u_batch`` share a
  name, as do all 382 nets of the top's own clock buffers, which took their buffer's name. So
  rtl, structure, crossings, equiv, the final gate-level simulation, power and IR did not run.
  ``clock_buffer.tcl`` now names the net ``NAME_out``; A's tree rebuilt from its placed
  database with that change has no net named like a cell.
* The 1,096 port buffers' 2,192 supply pins are on no net, since ``global_connect`` skips a
  cell held as don't-touch; ``feedthrough_buffers.tcl`` now ties them before holding them.
* 376 loaded nets have no or partial parasitics, all of them nets of the top's clock buffers,
  probably from the same name clash (not examined further).
* Setup -37.0 ps at SS on 3 endpoints and hold -77.5 ps at SS, -59.9 ps at FF (405 endpoints
  at FF), in both modes; slew over 0.32 ns on 249 pins at SS; port skew 69.8 ps against 58.8;
  clock slew 60.1 ps against 60 on one pin at TT.
* DRC and LVS need the batch partition's GDS, which does not exist.
* Passed: lock, design, size, bench, coverage, constraints (sdc, constrained, exceptions),
  antenna, placement and corners; the last three had pending rows, now removed, under which
  nothing failed.

Revision B, routed
------------------

B's detailed route converged too: 8,291, 1,054, 580, 12 and 0 markers over five iterations,
3 hours 30 minutes on 4 threads (10.8 GB at its peak). Its final stage was run with the
flow's own steps (``do-finish``, ``do-gds`` and the layout dump), not with ``make
final-top-B``, which would have placed B again since ``feedthrough_buffers.tcl`` had changed
in the meantime. The flow's final report (extracted, early views, an estimate) has setup met
(wns 0.00, core_clk period_min 1,144.6 ps) and hold -63.1 ps at SS on ``scan_in[107]`` to
``u_access_cdc/dst_req_data[32]``. On the routed layouts of both revisions:

.. code-block:: text

   $ make check-top-revisions
   pins compared: north 362, south 1096, west 372, east 89 by order; B objects read: 626555 instances, 111704 wires
   check_revisions: PASS
   $ make strip-check
   PASS strip_check: 0 layers in the strip

B has not been through a whole sign-off.
