Top A, third build: naming and supply fixes, routed slice views
===============================================================

Revision A of the top was built again from its synthesis with ``make place-top-A`` and
``make route-top-A TOP_CORES=6 BATCH_VIEWS=build/batch_partition/abstract_4_cts`` at commit
129ca77 (placement on 4 threads), then ``make final-top-A``. Against the previous build (run
record: Top port buffers, clock feeds and routing) it differs in three ways:

* clock buffers added by the project's scripts name their output nets ``NAME_out``, so that no
  net shares a cell's name (``clock_buffer.tcl``); sign-off's netlist reader had stopped on
  such a pair;
* the 1,096 fixed port buffers have their supply pins tied to VDD and VSS before they are held
  (``feedthrough_buffers.tcl``), since ``global_connect`` skips a held cell;
* the slices are the routed slice's views (``build/ray_slice/abstract``, from its ECO variant),
  in place of the early views from its tree. The batch partition's views are still the early
  ones from its tree, since its routed views did not exist when the top was placed.

Revision B was not built again: its detailed route takes about 3.5 hours and 12 GB, which the
machine did not have beside the batch partition's route. B's database is the previous build's.

Placement and tree
------------------

.. code-block:: text

   [INFO FLW-0972] port buffers: 1096 ports buffered in the rows under the batch partition (8 off centre by up to 8 sites), blocked from y = 1.08 to 2.16 um
   [INFO FLW-0960] clock balance: u_batch (batch_partition) inside insertion 390.9 ps
   [INFO FLW-0960] clock balance: u_slice0 (ray_slice) inside insertion 224.6 ps
   [INFO FLW-0963] clock balance round 4: 3 sides padded, arrivals 568.4 to 591.6 ps
   repair after the tree: 3,616 hold buffers (4,766 endpoints), 30 setup endpoints
   worst slack max -29.71, worst slack min -17.18 (placement estimate, after repair)

Global route
------------

.. code-block:: text

   M2             1142366        244422           21.40%             0 /  0 /  0
   M4             1106873        200090           18.08%             0 /  0 /  0
   M6              907027         66177            7.30%             0 /  0 /  0
   M7              805217          3539            0.44%             0 /  0 /  0
   Total          6529210        715753           10.96%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 473921 um
   repair at global route: 1,672 hold buffers (1,116 endpoints); worst slack max -38.89

All 18 setup endpoints that fail at global route are pins of the batch partition behind a
port buffer (slow corner, global-route estimate):

.. code-block:: text

   u_batch/disp_ready     -38.89   port_buffer_disp_ready (BUFx2) into 27.7 fF: 90.1 ps, 175 ps edge
   u_batch/res_valid[2]   -34.05   port_buffer_res_valid_2_ (BUFx2): 48.4 ps; the view's setup -51.0 ps
   u_batch/res_valid[0]   -30.37
   u_batch/res_action[15] -21.97
   u_batch/res_ray[9]     -12.17

The launch of each is the SDC's reference register (657.9 ps late arrival at SS), and the
capture is the partition's clock pin at 178.5 ps plus the view's setup arc, which holds the
partition's inside insertion without the top's derate. The buffers are held from the flow's
repair. The top's ECO now sizes them to their pins' loads (``port_buffer_size.tcl``, 45 to
BUFx6f and 140 to BUFx4f, tried on the previous final database; the ECO itself has not run).

Detailed route and final report
-------------------------------

.. code-block:: text

   iteration      0      1    2  3  4  5  6
   markers    7,821  1,117  664  6  2  2  0
   2 h 18 min on 6 threads, 12.0 GB at its peak
   finish report_worst_slack: worst slack max -18.49 (slow corner, extracted)
   finish report_tns: tns max -117.36

``make check-top-revisions`` (the new A against the previous B) and ``make strip-check``
passed on the routed layouts:

.. code-block:: text

   pins compared: north 362, south 1096, west 372, east 89 by order; B objects read: 626555 instances, 111704 wires
   check_revisions: PASS
   PASS strip_check: 0 layers in the strip

Whole sign-off
--------------

``signoff run signoff/hit_scheduler.toml -D revision=A -j 4`` at commit c500232, with the
routed views of both partitions (``build/ray_slice/abstract`` from the slice's ECO variant,
``build/batch_partition/abstract`` from the batch partition's base flow) and their GDS. The
``make signoff-top-A`` target was not used, because it would rebuild the top from its tree
when partition views are newer than the top's database. What changed against the previous
build's run (same command, early batch views):

.. code-block:: text

   FAIL  equiv        fail pending/*: nothing fails under the pending row hit_scheduler:equiv: remove the row
   FAIL  rtl          fail pending/*: nothing fails under the pending row hit_scheduler:rtl: remove the row
   FAIL  gatesim      fail pending/*: nothing fails under the pending row hit_scheduler:gatesim: remove the row
   FAIL  parasitics   fail pending/*: nothing fails under the pending row hit_scheduler:parasitics: remove the row
   FAIL  power        fail pending/*: nothing fails under the pending row hit_scheduler:power: remove the row
   FAIL  grid         fail pending/*: nothing fails under the pending row hit_scheduler:grid: remove the row
   PASS  routing      PASS placement     PASS corners      PASS exceptions   PASS constrained   PASS sdc
   OPEN  slack        fail setup/func/SS: -0.014913 ns, disp_ready to u_batch/disp_ready; 1 of 12313 endpoints miss
                      fail hold/func/FF: -0.022927 ns, u_regs/cfg_flush_cycles[8]$_SDFF_PN1_/QN to u_regs/run$_SDFF_PN0_/SI; 6 of 12420 endpoints miss
   OPEN  electrical   fail slew/func/SS: 205 pins over; worst wire6061/A 0.4988 ns (at most 0.32)
   OPEN  clocks       fail port_skew/func/FF/core_clk: 0.063358 ns (at most 0.0588); 41 of 758 port registers over
   OPEN  structure    fail unread_input: 46 unread inputs not listed under [[allow]]: ahb_haddr[0], ahb_haddr[12] ... and 41 more
   OPEN  crossings    fail unlisted/func: 160 crossings with no [[crossing]] entry
   OPEN  lvs          fail gds/cells: batch_partition is not drawn as in its library
   OPEN  macros       fail lef/batch_partition: 12 differences from the LEF that the layout was made with
   OPEN  ir           fail drop/VSS: 49.749 % (at most 2), 348 mV at place5074 (259.416, 244.08)
                      fail drop/VDD: 4.6456 % (at most 2), 32.5 mV at u_slice2

The clock-net naming fix let the netlist reader through, and with it equivalence, RTL
comparison, gate-level simulation, power and parasitics now pass; the supply fix let the grid
pass. Setup went from -37.0 to -14.9 ps and hold from -77.5 to -22.9 ps, against the previous
build's run on early views of both partitions. Checks that could not run before now show what
they hold: 46 unread inputs and 160 unlisted crossings. The layout check cannot trace the
batch partition because A holds the early view's outline and obstructions, and the IR check
finds a VSS drop of 49.7% at one cell of the north strip; neither has been examined further.
The rows stand in ``signoff/pending`` per revision.

Revision B, on its previous build, went through the same run (``-D revision=B -j 4``): it
still stops in the netlist reader (net and cell ``clock_drop_u_batch``), 2,192 supply pins of
its port buffers are on no net, hold is -71.2 ps at SS and -67.4 ps at FF on 415 endpoints,
and routing passes (its pending row is removed).

What we would fix first
-----------------------

* Place both revisions again against the batch partition's routed views (after its rebuild
  from the tree), which the layout and macro checks need, with the port buffers sized in
  placement as the ECO now sizes them.
* Write [[allow]] entries for the AHB address bits that the register map does not decode, and
  [[crossing]] entries for the resets and the fabric scan chain, each after reading the RTL.
* Find the cell at (259.4, 244.1) um whose VSS drops 348 mV.
* Run the top's ECO on the routed A for the remaining setup and hold endpoints.

Flat timing and the clock tree across the hierarchy
---------------------------------------------------

With every level's sign-off folder in place (the slice's ECO variant, the batch partition's
base flow and the rebuilt A, each with its own extracted parasitics), ``make flat-timing`` and
``make clock-tree-report`` ran on the whole hierarchy in sta:

.. code-block:: text

   mode   corner  setup ps   hold ps  setup TNS ps
   func   slow      -292.6      16.8      -22327.0
   func   fast        70.0     -26.4           0.0
   shift  slow       939.7      29.9           0.0
   shift  fast      1056.2     -22.9           0.0
   worst endpoint slack inside each level, setup / hold in ps:
     (top)           25.8 / 24.9    204.2 / -22.9     939.7 / 36.8   1056.2 / -22.9
     u_batch        -81.2 / 16.8    141.6 / -26.4    5367.9 / 30.2    5561.8 / -8.0
     u_slice0      -292.6 / 26.2       70.0 / 8.1    5458.4 / 29.9     5675.0 / 8.3
   slow core_clk: 49919 sinks, insertion delay 575.2 to 678.8 ps, skew 103.6 ps
     (top): 4493 sinks, 575.2 to 648.5 ps;  u_batch: 588.7 to 678.8 ps;  u_slice0: 601.7 to 653.8 ps
   fast core_clk: insertion delay 361.1 to 480.5 ps, skew 119.4 ps
   FAIL slow core_clk: insertion delay 678.8 ps at u_batch/u_queue.g_type[1].u_queue.g_entry[23].even_q[3]$_DFF_P_/CLK, over 595
   FAIL slow core_clk: skew 103.6 ps, over 100
   FAIL fast core_clk: skew 119.4 ps, over 100

The worst flat setup path runs from the candidate distribution's ``slice_cand_prim[71]``
through ``u_cand/_1163_`` (INVx5 into 97.1 fF) to slice 0's input, where the slice's own
hold buffer ``hold5953`` (HB4xp67) takes 1,152.9 ps on the slow edge that the top's net
brings. The slice's view does not show that, since its arcs were not characterized for an
edge that slow, so the top's own sign-off reads only the slew miss on that net (205 pins over
0.32 ns at SS). Repairing the top's slew first should take most of the flat setup miss
with it. The batch partition's latest registers (678.8 ps) set the insertion miss, on top of a
top balanced to its early view (390.9 ps inside, 404.7 ps in the routed view).
