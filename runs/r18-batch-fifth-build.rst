Batch partition, fifth build: from the tree with the fixed reorder and repair margins
=====================================================================================

The batch partition was built again from its placed database (``3_place.odb`` of the fourth
route's build, unchanged) with ``make route-batch_partition PARTITION_CORES=8`` and ``make
final-batch_partition PARTITION_CORES=8`` at commit 815298a. Three things changed after the
placement:

* the post-tree scan reorder no longer moves a buffer whose output has other loads
  (``scan_reorder.tcl``, commit 2badfb8), which had given ``u_result.head_wait[13]`` the
  wrong input;
* repair at the tree and at global route aims 60 ps above the setup limit, and the design
  repair at global route 20% under the slew limit and 10% under the capacitance limit
  (``SETUP_SLACK_MARGIN``, ``SLEW_MARGIN`` and ``CAP_MARGIN`` in the partition's
  ``config.mk``), since the fourth route had lost 81.6 ps of setup and put 1,798 pins over
  the slew limit between its global route and its extracted result;
* clock wires between buffers are bounded to 60 um after the tree (``CTS_CLOCK_WIRE_MAX``,
  ``repair_clock_nets`` in ``cts_post.tcl``), against the gated queue entries' 141.7 ps of
  clock slew.

Before the placed database was used again, the RTL comparison alone was run on it
(``signoff run signoff/batch_partition.toml --only rtl -D variant=stage_3_place``). It passed
in 157 s, so the 216 unpaired registers of the fourth route's sign-off came from the reorder's
wrong connection as well, not from synthesis.

A first start with a hold margin of 20 ps was stopped in the tree stage: its hold repair
found 17,359 endpoints under the margin, nearly every scan link, against 4,782 at the
partitions' 8 ps, and had put in more than 1,000 buffers with the worst at -20.6 ps. The
routed hold misses of the fourth route were five input paths of -4.2 ps at worst, so the
margin went back to 8 ps, and those are left for the ECO.

Tree and global route
---------------------

.. code-block:: text

   [INFO RSZ-0047] Found 85 long wires.
   [INFO RSZ-0048] Inserted 158 buffers in 85 nets.            (clock wires over 60 um)
   repair_timing -setup_margin 60 ...  final | 28.302 | 9 endpoints under the margin
   [INFO RSZ-0032] Inserted 901 hold buffers.
   global route: 0 overflow (M2 54.8%, M4 60.4%, M6 50.9%), 1,093,085 um
   repair_design -cap_margin 10 -slew_margin 20: 469 nets, 667 buffers, 325 cells resized
   repair_timing -setup_margin 60 ...  final | 45.561 | 9 endpoints under the margin
   [INFO RSZ-0032] Inserted 330 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourth route (r16)
     - Fifth build
   * - Tree, setup at SS / hold at FF (ps)
     - not recorded
     - +28.2 / +7.7
   * - Global route, setup at SS / hold at FF (ps)
     - +0.4 / +7.5
     - +45.3 / +4.9
   * - Final report (extracted), setup at SS (ps)
     - -81.2 (233 endpoints)
     - -1.3 (1 endpoint)
   * - Final report (extracted), hold at FF (ps)
     - -4.2 (5 endpoints)
     - -0.4 (5 endpoints)
   * - Register clock arrival at SS (ps)
     - 372.1 to 512.5 (140.4 of skew)
     - 366.2 to 571.2 (205.0 of skew)
   * - Utilization (floorplan check, final)
     - 43.2%
     - 43.6%

Detailed route
--------------

The route converged in eight iterations, 1 hour 52 minutes on 8 threads (30.3 GB at its
peak), beside the top's two global routes:

.. code-block:: text

   iteration      0      1      2    3    4   5  6  7
   markers   33,150  7,755  6,058  507  105  28  6  0
   minutes     29.8   36.9   25.9 14.4  2.6 1.1 0.8 0.1
   Total number of vias = 966272.
   [INFO ANT-0002] Found 0 net violations.

The final step wrote the GDS; the floorplan check after it failed on utilization (43.6%
against 50 to 54%), as it does for this outline.

The clock wire bound
~~~~~~~~~~~~~~~~~~~~

The skew inside the partition grew from 140.4 to 205.0 ps. The latest register
(``u_queue.g_type[1].u_queue.g_entry[3].even_q[11]``, 571.2 ps) hangs on its queue entry's
gated leaf through two of the new buffers (``max_length6110`` and ``wire6109``), which take
58 ps between them (a clock path of the final database read on the flow's placement
estimate). The repair took LVT BUFx4f cells for them, not the tree's SLVT buffers. The tree itself pads
the free registers' branch with eight delay buffers (about 150 ps at SS) to meet the gated
queue entries, whose clock gates are clocked early by their own subtrees. Both add to the
insertion delay across the hierarchy, which already missed its limit (run record: Top A,
third build). ``make flat-timing clock-tree-report`` on every level's extracted sign-off
(A's third build, this build, the slice's ECO variant) shows the cost:

.. code-block:: text

                              fourth route (c500232)     fifth build (6077860)
   slow core_clk insertion      575.2 to 678.8 ps          575.2 to 737.7 ps
     u_batch                    588.7 to 678.8 ps          583.3 to 737.7 ps
   skew at SS / FF              103.6 / 119.4 ps           162.5 / 140.1 ps
   flat hold at FF (func)       -26.4 ps                   -24.8 ps (into u_batch)
   latest  u_batch/u_queue.g_type[1].u_queue.g_entry[3].even_q[11]$_DFF_P_/CLK

The bound fixed the partition's own clock-slew item and made the hierarchy's insertion and
skew misses larger. It should give way to the tree builder's own clustering.

Views and whole sign-off
------------------------

``make abstract-batch_partition PARTITION_CORES=4`` wrote the routed views, one corner a
session. The slow view's inside insertion (midway between the largest minimum and maximum clock-tree path of the
rising clock) is 429.7 ps, against 404.7 ps for the fourth route.

``make signoff-batch_partition SIGNOFF_CORES=6`` (variant ``base``, 55 minutes beside B's
detailed route and A's sign-off) gave 18 checks passed. Equivalence, the RTL comparison,
gate-level simulation, power and IR drop, which the wrong register had failed, now pass, and
they failed only because their pending rows had nothing left under them. What is open:

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.00125 ns, u_queue.search_busy$_SDFF_PN0_/QN to
                           u_intake.head_valid[3]$_SDFFE_PN0P_/D; 1 of 32516 endpoints miss
                      fail hold/func/FF: -0.000432 ns, u_queue.write_even_handle[76]$_DFF_P_/QN to
                           u_queue.g_type[1].u_queue.g_entry[23].even_q[4]$_DFF_P_/D; 3 of 32516
   OPEN  clocks       fail port_skew/func/SS/core_clk: 0.089503 ns (at most 0.0588), 3 of 5380
                           port registers over; slew/func/TT passes: 47.281 ps (at most 60)
   OPEN  electrical   fail slew/func/SS: 142 pins over; worst output1130/Y 0.3886 ns (at most 0.32)
   PASS  drc          note: the deck ran on 61 of the die's 301 windows

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth route (c500232)
     - Fifth build (815298a)
   * - Setup at SS
     - -81.2 ps, 232 endpoints
     - -1.25 ps, 1 endpoint
   * - Hold at FF
     - -3.8 ps, 5 endpoints
     - -0.43 ps, 3 endpoints
   * - Slew over 0.32 ns at SS
     - 1,798 pins
     - 142 pins
   * - Clock slew at TT
     - 141.7 ps on 41 pins
     - 47.3 ps (passes)
   * - Port skew at SS
     - passes
     - 89.5 ps on 3 registers (fails)
   * - Equivalence, RTL, gate-level simulation
     - fail (one wrong register)
     - pass

The mutant check passes, with four survivors that the bench does not kill
(``u_result.res_valid[3]`` stuck at 1 in the illegal-action logic, ``u_result.contested[2]``
stuck at 0, the queue's close condition with ``fill[t] != '0`` stuck at 1, and, in the
control run, ``!search_busy`` stuck at 1 in ``u_queue.search_start``). They need better
tests, which this round did not write.

What we would fix first
-----------------------

* The ECO on this database, for the one setup endpoint, the three hold endpoints and the 142
  slew pins of the sign-off, with the machine to itself (about 33 GB).
* The clock slew of the gated entries belongs in the tree builder's own clustering (a smaller
  sink-cluster diameter), which balances what it builds, not in buffers after it.
* The gated queue entries' subtrees set the insertion delay of the whole partition. Gates
  placed closer to their registers, or a shallower gated branch, would let the tree drop its
  150 ps of padding.
