The batch partition's second and third ECO rounds, and the tops against them
===========================================================================

The runs below went on in the build folder of the new layout (run record: Reset edges at the
ports, and ECO routes from a fresh global route), from the working tree that became the
commit of this record. Thread counts are the ones named; the router's result depends on them.

Second round: its route ended
-----------------------------

The second round (flow variant ``eco2``, ``make eco-batch_partition ECO_VARIANT=eco2
PARTITION_CORES=11`` with the flags of fc220d3; previous record) had stood at 1 router marker
from its 31st pass when the previous work landed. Its route went on to its end in the same
process:

.. code-block:: text

   detailed route   7,647 / 1,621 / 1,053 / 618 / 547 / 448 / 428 / 419 / 386 / 378 / 340 /
                    326 / 318 / 256 / 147 / 56 / 55 / 55 / 13 / 9 / 9 / 4 / 4 / 3 x 7 /
                    1 x 13 / 0 markers, 44 passes, 1 h 39 min, 33.6 GB peak
   vt swap          setup +19.3 ps, hold +3.2 ps before; no cell to swap
   final report     14 pins over the 320 ps slew limit at SS (worst _56927_/B1, 423.4 ps)

Its final stages had been stopped with the session, so ``make eco-finish-batch_partition
ECO_VARIANT=eco2`` ran them again (threshold-voltage swap, final report, GDS).

Its whole sign-off (``make signoff-batch_partition SIGNOFF_VARIANT=eco2 SIGNOFF_CORES=8``,
folder ``build/signoff/batch_partition-eco2``, without ``--record``), with the base route's
pending rows as they stood:

.. code-block:: text

   pass   lock design size structure placement bench crossings grid coverage equiv power
          parasitics corners rtl ir gatesim drc mutants constrained sdc goals ... (22)
   fail   routing, lvs, slack, clocks (every item passes; nothing failed under the base
          route's pending rows), record (the same)
   open   electrical   slew over 0.32 ns on 14 pins at SS (worst _56927_/B1, 0.4234 ns) and
                       1 at TT (0.3325 ns), both modes
   SIGNOFF FAIL (22 passed; failed routing, lvs, slack, clocks, record; open electrical)
   setup +19.3 ps at SS, hold +3.2 ps at FF, 67,442 endpoints timed

The run took 24 minutes. The corner spacing beside net421 is gone, and the input hold paths
pass. The 14 pins lie on four nets that the round had not changed:

.. code-block:: text

   net       driver                      loads   box      first round   second round
   _09115_   SDFHx1 (SLVT), QN               2   85 um    244 ps        423 ps
   _20767_   BUFx2 (SLVT)                   10   96 um    250 ps        344 ps
   _21220_   BUFx2 (SLVT)                   10   71 um    201 ps        337 ps
   _09346_   SDFHx1 (SLVT); SDFHx2 (RVT)     2   77 um    384 ps        326 ps

(worst load pin at SS, read on each round's routed database and extracted parasitics in a
session of its own; the second round had resized the last net's register). With the same
drivers, loads and boxes, the first three nets read 94 to 179 ps more on the second round's
wires: its route, which rips up the nets in each window that holds a marker, took them a
longer way (likely; their wires were not compared). Of all pins, 40 stood over 304 ps (5%
under the limit) and 288 over 288 ps.

Third round: the slew misses alone, with room
---------------------------------------------

The third round (flow variant ``eco3``, source ``eco2``) repairs the nets with a pin over the
limit less 5% alone, to 25% under it (``ECO_SLEW_FOCUS_MARGIN``, flow/common/eco_steps.tcl:
every other signal net is held by dont_touch meanwhile), so that a later route's change has
room, and changes few nets, so that its route moves little. Tried alone on the second
round's database: 16 nets, 9 drivers resized and 10 buffers, no pin over the limit on the
estimates; with ``ECO_SLEW_FOCUS_MARGIN`` under ``SLEW_MARGIN`` it stops (FLW-1026).

Two faults of the ECO script showed on the way. It read the source route's markers from
``5_route_drc.rpt``, which an incremental ECO route does not write (it writes
``6_eco_drc.rpt``); ``ECO_SOURCE_MARKERS`` now names the source's own report. Its first start
stopped at once (``invalid command name "NULL"``): the second round's hold repair had put a
delay cell (HB4xp67) first on ``scan_in[0]``, ``[1]``, ``[2]`` and ``[6]``, so the scan-port
step buffered those ports again and took a net name that the first round had used. Each new
buffer and net now takes the first free index.

``make eco-batch_partition ECO_VARIANT=eco3`` (11 threads, pinned in ``mk/flow.mk``; the
route waited for 36 GB of free memory instead of 28, given on the command line so that it
would not start beside the second round's sign-off):

.. code-block:: text

   repair           4 scan inputs buffered; 8 drivers to SLVT; 8 nets repaired alone to 25%;
                    1 hold buffer; 3 resized cells free to move, 14 new and freed cells;
                    35 nets routed again, 8 swapped cells keep their wires;
                    setup +19.3 ps at SS, hold +3.2 ps at FF in the flow's session
   detailed route   1,223 / 161 / 117 / 65 / 43 / 43 / 5 / 1 / 1 / 0 markers, 10 passes,
                    24 min, 33.5 GB peak
   vt swap          setup +19.8 ps, hold +3.2 ps before; no cell to swap
   final report     setup +19.8 ps at SS; hold +3.2 ps at FF; no pin over the slew limit

The route met no pin without access, and ended in a quarter of the second round's time: its
first pass read 1,223 markers where the second round's read 7,647.

Hand-off and sign-off
---------------------

The third round is the partition's hand-off (``HANDOFF_VARIANT_batch_partition := eco3``,
``ECO_CHAIN_batch_partition := eco eco2 eco3`` in ``mk/flow.mk``; the top's ``BATCH_GDS`` in
flow/hit_scheduler/config.mk and ``batch_gds`` in signoff/hit_scheduler.toml). The partition's
six pending rows were taken out before its run.
``make signoff-batch_partition SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` (folder
``build/signoff/batch_partition``, 23 minutes, beside the views below and the tops' ECOs):

.. code-block:: text

   SIGNOFF PASS batch_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, faults, record (24 figures written to runs/signoff.csv)
   setup   +19.8 ps at SS (u_queue.read_onehot[11] to u_dispatch.g_store[0].handle_q[62])
   hold    +3.2 ps at FF, 67,442 endpoints timed
   clocks  port skew 47.7 ps at SS (at most 58.8), clock slew 35.1 ps at TT (at most 60)
   ir      0.32% VDD, 0.26% VSS (at most 1%)
   drc     passes on the 51 of 252 windows that the deck ran on
   cells   11,787.5 um2 of standard cells, 882,148 um of wire, 17.50 mW

``make abstract-batch_partition PARTITION_CORES=2`` wrote the partition's LEF and its slow,
typical and fast Liberty views from the third round, one corner a session, and
``make picture-batch_partition`` drew doc/images/batch_partition_routed.png from it.
