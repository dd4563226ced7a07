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
