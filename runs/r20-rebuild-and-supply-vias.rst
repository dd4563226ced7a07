Rebuild on a new machine, and the supply via landings
=====================================================

The build folder started empty, so both partitions were built again from committed files
at commit 5955b0b (``make place-``, ``cts-``, ``abstract-early-`` and ``final-`` of each
partition, slice on 4 threads with its detailed route on 8, batch partition on 8).

Rebuild
-------

The slice came back with the figures of its third build (run record: Ray slice, third
build: ECO and sign-off). Its final report with extracted parasitics reads:

.. code-block:: text

   setup slow   WNS     10.4 ps  TNS        0.0 ps  failing 0
   hold  fast   WNS     -8.4 ps  TNS      -15.1 ps  failing 2

The slice's ECO, which repairs the two scan-in hold paths, was not run again.

The batch partition reached global route with no overflow. Its figures are close to the
fifth build's (run record: Batch partition, fifth build), but not the same, so this
partition does not rebuild exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth build
     - This rebuild
   * - Tree, setup at SS / hold at FF (ps)
     - +28.2 / +7.7
     - +24.7 / +8.0
   * - Global route, setup at SS / hold at FF (ps)
     - +45.3 / +4.9
     - +34.0 / +8.0
   * - Global route usage, M2 / M4 / M6
     - 54.8% / 60.4% / 50.9%
     - 54.3% / 60.5% / 51.7%
   * - Wire length after global route (um)
     - 1,093,085
     - 1,093,531

Its detailed route was started after the slice's and had not finished when this record
was written. Where the difference comes from (thread count in placement or repair, or
the order of files) was not examined.

Supply via landings
-------------------

Both revisions' layout decks broke M6.W.2 and M7.W.2 (maximum width 640 nm) at 400 to
500 places each. The supply grid stacks vias through M6 and M7 at every strap crossing,
and each landing takes the size of the cut array. A small grid built with the same
commands as the top's grid shows it:

.. code-block:: text

   via VIA56_14_1_114_114              M6:0.046x1.536    (top, M5 to M8 under a 1.6 um strap)
   via via6_7_1600_288_3_12_114_114    M7:1.542x0.26     (partitions, M6 to M9)

With ``-max_rows 5`` on the top's M5-M8 connection and ``-max_columns 3`` on the
partitions' M6-M9 connections the same grid gives landings of 0.51 um on M6 and
0.516 um on M7. The grid generator carries both (commit db53ed3). A's floorplan at that
commit (``make floorplan-top-A`` against the partitions' early views) has the same
largest landings over all 9,370 M7 landings, and the grid check finds every supply shape
connected:

.. code-block:: text

   M6 tallest 0.51 um, M7 widest 0.516 um, M7 landings 9370
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Neither revision has been routed or checked by the layout deck with them yet. The stacks now hold 5 cuts in
place of 14 (top) and 9 in place of 36 (partitions). Each stack carries well under a
milliampere, so the static drop they add is expected to be small, but no IR figure was
taken.

The top's hold margin goes back to 15 ps in the same commit. At 40 ps the tree's repair
added about 17,000 hold buffers per revision, and A's global route overflowed at the batch
partition's northeast corner (run record: Top, fourth build of both revisions).
