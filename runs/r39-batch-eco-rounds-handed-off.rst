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

   pass   22 checks, among them design, bench, equiv, power, parasitics, corners, rtl, ir,
          gatesim, drc, mutants, exceptions, constrained, sdc and goals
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
route's memory gate was 36 GB instead of 28, given on the command line so that the route
would not start beside the second round's sign-off; it waited 0 s):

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

The tops' ECOs against the third round's views
----------------------------------------------

A top's ECO reads the partitions' views, so both revisions' ECOs ran again from their routed
base databases and their base sign-offs' parasitics, as in the previous records, against the
batch partition's new views (``make eco-top-A TOP_CORES=5`` and ``make eco-top-B
TOP_CORES=5``, side by side, beside the partition's sign-off):

.. code-block:: text

                    A                                   B
   repair           2 leaf buffer copies beside far     2 copies (8 register clock pins);
                    register clock pins; 60 hold        62 hold buffers; 4 new nets over
                    buffers; 81 slew upsizes;           100 um repaired; 101 slew upsizes;
                    setup +15.0 ps, hold +10.2 ps       setup +9.0 ps, hold +10.0 ps
                    (sign-off's parasitics, changed nets estimated)
   global route     9.88% of the resources, no overflow  14.12%, no overflow
   detailed route   6,847 / 943 / 542 / 7 / 1 / 1 / 0   6,975 / 957 / 572 / 9 / 1 / 1 / 0
                    markers, 47 min, 11.7 GB            markers, 46 min, 12.3 GB
   vt swap          setup -43.4 ps before; 48 cells     setup -37.1 ps before; 44 cells to
                    to LVT: -14.8 ps, hold +1.2 ps      LVT: +48.0 ps, hold +3.7 ps

A's worst path after the swap ran from the input ``cand_valid`` (its BUFx3 input buffer, a BUFx6f,
an AND2x6 and a BUFx12f, all LVT already, and 154 ps of wire) to the enable of
``u_cand/u_cand_gate``'s clock gate (ICGx4, 73 ps of setup at SS). The swap of the top kept
its cells to LVT; the requirements allow SLVT on up to 32% of cells, and the top's own flow
loads SLVT for its clock trunk alone. Revision A's swap may now take a cell on to SLVT
(``TOP_VT_SWAP_FASTEST_A := SL`` in ``mk/top_flow.mk``); B's stays at LVT, since it meets
its setup there. ``make eco-top-finish-A TOP_CORES=5`` ran A's swap and final stages again:

.. code-block:: text

   vt swap          setup -43.4 ps before; 56 cells to a faster Vt in two rounds, 10 of them
                    to SLVT, none taken back for hold; setup +17.7 ps, hold +1.2 ps
   final report     setup +17.7 ps at SS

Both tops' whole sign-offs (the pending rows of their levels taken out first), side by side
after the partition's: ``make signoff-top-eco-B SIGNOFF_CORES=5 SIGNOFF_FLAGS=--record``
(started with A's swap stage) and ``make signoff-top-eco-A SIGNOFF_CORES=4
SIGNOFF_FLAGS=--record``.

Revision B:

.. code-block:: text

   SIGNOFF PASS hit_scheduler-B: 30 passed; not applicable: antenna, rebuilt, faults, record
   levels   ray_slice and batch_partition: their own runs say PASS
   frozen   logic, pins and pin order against A: 0 changes
   setup    +30.8 ps at SS (cand_valid to u_cand/u_cand_gate's enable)
   hold     +3.7 ps at FF (inside u_cand's queue)
   clocks   port skew 25.7 ps (core_clk, at most 58.8) at SS, clock slew 38.6 ps at TT
   ir       0.98% VDD, 0.91% VSS (at most 2%)

Revision A:

.. code-block:: text

   SIGNOFF FAIL hit_scheduler-A (not signed off): 28 passed; failed: slack; not applicable:
   frozen, antenna, rebuilt, faults, record (28 figures written to runs/signoff.csv)
   fail     hold/func/FF and hold/shift/FF: -1.5 ps, hit_ready to u_hit/sent; 1 of 12,438
            endpoints
   levels   ray_slice and batch_partition: their own runs say PASS
   setup    +31.7 ps at SS (cand_valid to u_cand/u_cand_gate's enable)
   clocks   port skew 36.3 ps (core_clk) at SS, clock slew 50.8 ps at TT
   ir       1.07% VDD, 0.95% VSS
   drc      passes on 287 of 1,431 windows (5,801 s)

The missed path starts at the input ``hit_ready``, whose budget counts from the port
budgets' register (``u_cand/u_queue/g_entry[1].data[108]``, 343.5 ps at FF in sign-off), and
ends at ``u_hit/sent``, clocked from the east tap at 416.5 ps; its data cells are RVT already
(two hold buffers, the input buffer, an AND3x1 and a BUFx2). The flow's final report read it
at +1.2 ps: the top's ECO, like the batch partition's before its port-hold step, judges input
hold in a session with both corners loaded, whose budget register arrives later at FF than
the fast corner's own mean. The item stands in signoff/pending (``hit_scheduler-A:slack``);
its mend is the batch partition's ``ECO_PORT_HOLD_FAST_MEAN`` step in the top's ECO, then
A's ECO and sign-off again, which did not fit in this work.

Views and the project's own checks
----------------------------------

``make views-top-B`` and ``make views-top-A`` (2 threads each) wrote both revisions' hand-off
views from the ECO variants above; ``make pin-table`` left doc/pin_table.rst as it was, and
``make abstract-check-B`` passes (362 north, 1,096 south, 372 west and 89 east pins).
``make picture-readme`` drew the README's picture from A's new final DEF.

``make flat-timing`` and ``make clock-tree-report`` for each revision (``TOP_SIGNOFF=
hit_scheduler-A-eco``, then ``TOP_REVISION=B TOP_SIGNOFF=hit_scheduler-B-eco``), on every
level's sign-off netlist and parasitics: A's ECO variant above, B's, the batch partition's
third round and the slice's ECO variant:

.. code-block:: text

   flat timing      A                                      B
   func SS setup    -78.1 ps u_cand/slice_cand_dist[110]    -91.3 ps u_cand/slice_alloc_max_dist[29]
                    into u_slice3's candidate queue         into u_slice3; -53.0 ps into u_slice2
                    (u_batch +18.9 ps)                      (u_batch +23.0 ps)
   func FF hold     -6.5 ps hit_ready to u_hit/sent;        -1.3 ps res_dist[39] into u_batch
                    -2.7 ps inside u_batch
   shift FF hold    -7.5 ps hit_ready to u_hit/sent         +1.3 ps
   core_clk SS      507.6 to 606.3 ps, skew 98.6 ps         489.4 to 588.1 ps, skew 98.6 ps
   core_clk FF      skew 99.1 ps                            skew 93.0 ps
   latest pin       u_batch/u_queue.g_type[5].u_queue.g_entry[20].odd_q[10] (both)
   verdict          flat timing FAIL (3 faults),            flat timing FAIL (2 faults),
                    clock tree FAIL (insertion delay)       clock tree PASS

The batch partition's own setup miss is gone from the flat run, and its tree now spans
98.7 ps at SS; B's insertion delay and skew pass, and A's insertion delay misses by 11.3 ps.
The top's setup into the slices still fails flat, while each level meets its own side
against the other's views.

What stands
-----------

The slice, the batch partition (its third ECO round, handed off) and revision B give SIGNOFF
PASS; revision A gives SIGNOFF FAIL on one input hold path at FF (-1.5 ps). Flat timing
across the hierarchy fails on the top's setup into the slices (A -78.1 ps, B -91.3 ps) and
on hold by up to 7.5 ps, and A's insertion delay misses by 11.3 ps; these stand in
signoff/pending. A rebuild from the committed files runs the batch partition's three ECO
rounds (``make handoff-batch_partition``) and the tops' ECOs against their views; the
release graph has not run on this layout.
