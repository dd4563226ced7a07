The batch partition's light ECO routed from a fresh global route, and a second round
=====================================================================================

The runs below went on in the build folder of the new layout (run record: Reset edges at the
ports, and ECO routes from a fresh global route), from the working tree that became the
commit of this record. Thread counts are the ones named; the router's result depends on them.

Why the incremental route stopped
---------------------------------

The pin that stopped every incremental route of the partition's ECO (previous record),
``u_queue.g_type[4].u_queue.g_entry[21].odd_q[9]/D``, read on the base route's database: the
register (SDFHx1, MX) spans x = 119.394 to 120.744 um, its D pin x = 119.678 to 119.830 um,
and the pin's preferred access point lies at x = 119.709 um, 9 nm east of
x = 119.700 um = 210 global-route cells of 0.570 um, a multiple of 7 cells (30 x 3.990 um).
The router raises DRT-1231 when one of its workers takes a pin of a net that it routes and
none of the pin's access points lies in the worker's box (read in the router's public source,
``FlexDRWorker::initNet_term_helper``). If the first pass's workers are 7 cells wide from the
die's origin (not read in the source), one of their edges lies at x = 119.700 um, and a worker
west of it that took this pin from the new global route of its net would stop so. That is the
likely cause; it was not traced in the router. The incremental passes also read 17,577
and 7,718 markers for about 950 nets, shorts on M2 to M6 for the most part, since the first
three passes keep every other net's wires fixed. The ECO's nets are therefore now routed as
the base route was (``ECO_ROUTE_batch_partition := full``): the ECO writes its legalized
database as the tree stage of its flow variant, without signal wires, and the flow's own
global route (without its repair), detailed route (40 passes at most), fill and the
threshold-voltage swap follow in new processes.

First round: the light ECO, routed from a fresh global route
-------------------------------------------------------------

``make eco-batch_partition PARTITION_CORES=11`` (flow variant ``eco``, source the base route).
The repair is the previous record's, figure for figure (three supply stacks out, one register
clock to a leaf, 141 drivers to SLVT, 62 slew buffers, 84 hold buffers, setup +16.5 ps at SS
and hold +8.0 ps at FF on the base route's extracted wires), in 17 minutes.

.. code-block:: text

   global route     46.42% of the tracks used (M2 58.6%, M4 56.5%), no overflow;
                    setup +33.1 ps (estimated wires)
   detailed route   41,229 / 12,273 / 11,437 / 1,499 / 931 / 635 / 559 / 499 / 413 / 323 /
                    218 / 156 / 140 / 47 / 47 / 47 / 8 / 8 / 4 / 4 / 4 / 0 markers,
                    1 h 26 min, 31.0 GB peak
                    (base route: 41,789 / 12,587 / 11,564 / 1,645 / 702 ... 3 after 40 passes)
   vt swap          setup -71.6 ps before; 33 cells to a faster Vt, setup +14.1 ps;
                    hold -3.3 ps at FF (the stage's own extraction)
   final report     setup +14.1 ps at SS, TNS 0; hold -3.3 ps at FF on 4 endpoints
                    (TNS -6.6 ps); 129 pins over the 320 ps slew limit at SS (worst
                    _57025_/A1, 383.6 ps)

The route ends clean, and its setup loss (+33.1 ps at the global route to -71.6 ps) the swap
takes back. The slew misses lie on 54 nets of 60 to 147 um (bounding box): 30 driven by SDFHx1
registers (the flow keeps SDF cells out of sizing), 16 by BUFx2 (7 of them port input
buffers), 5 by AND4x1, 2 by AO221x1, 1 by OR4x1. The hold misses are input-port paths into
registers whose clock arrives late: ``ready_row[7]`` to ``u_intake.g_slice[1].in_row[0]``
(-3.3 ps), ``u_queue.search_taken[1]`` (-1.8), ``u_intake.g_slice[1].in_type[0]`` (-1.0),
``u_queue.write_even_index[30]`` (-0.5).

``make signoff-batch_partition SIGNOFF_VARIANT=eco SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
(folder ``build/signoff/batch_partition-eco``), with the pending rows of the base route as they
stood:

.. code-block:: text

   pass   lock design size structure bench crossings placement equiv coverage grid power
          parasitics corners ir rtl drc gatesim mutants exceptions constrained sdc goals (22)
   fail   lvs (8 of 8 items pass: nothing failed under the base route's pending row),
          clocks (11 of 11: port skew and clock slew pass; nothing under the row), record
   open   routing   one corner spacing on M3, net421 beside u_gather.g_response[0].
                    u_buffer.bank_data[68] at (168.939, 55.050) um, which the router's own
                    check did not report
          slack     hold -11.6 ps at FF on 6 of 32,516 endpoints (ready_row[7] to
                    u_intake.g_slice[1].in_row[0]), both modes; setup passes
          electrical slew over 0.32 ns on 129 pins at SS and 2 at TT, both modes
   SIGNOFF FAIL (22 passed; failed lvs, clocks, record; open routing, slack, electrical)

The run took 25 minutes. Sign-off's hold on the input paths is 8.3 ps worse than the flow's:
its budgets count from the register nearest the fast corner's own mean clock arrival
(``u_gather.g_response[2].u_buffer.g_bank[1].g_entry[2].entry_q[0]``, 221.3 ps at FF), while
the flow's session, with the slow and fast corners loaded, takes the register nearest both
means, whose fast arrival is 229.6 ps (the SDC's ``at_mean_arrival``, read in the sign-off's
``sdc.tcl``).

Second round: repairs on the first round's route
------------------------------------------------

The second round's source is the first round's routed database and parasitics (flow variant
``eco2``, ``ECO_SOURCE_VARIANT_eco2 := eco`` in ``mk/flow.mk``).

A first try at the flow's own slew margin (20%) and 15 ps of hold
(``make eco-batch_partition ECO_VARIANT=eco2 PARTITION_CORES=11``, full route) took 419
drivers to SLVT, 302 slew buffers and 2,078 hold buffers, 4,863 nets to route: a heavier
change than the first round's. It was stopped in its global route.

A second try repaired the misses alone, slew to 5% under the limit and hold to 3 ps, and
routed only the nets that it changed, in the ECO's own process (incremental; access points
kept; no retry on a pin without access): 46 drivers to SLVT, 56 slew buffers, 7 hold
buffers, 128 nets. Its route met no pin without access:

.. code-block:: text

   7,668 / 1,505 / 1,163 / 778 / 641 / 504 / 371 / 335 / 330 / 330 / 292 / 292 / 260 /
   219 / 170 / 152 markers, stopped by hand in its seventeenth pass after 52 minutes

It was stopped because its 3 ps of hold, judged in the flow's session, would leave the input
paths about 5 ps short in sign-off. The ECO now has a step for that
(``ECO_PORT_HOLD_FAST_MEAN``, ``eco_port_hold_fast_mean`` in flow/common/eco_steps.tcl): it
reads how much later at FF the session's budget register arrives than the fast corner's mean
(8.8 ps on the first round's database), and gives the clock pins of the registers that input
hold paths reach within that difference and the hold margin that much more hold uncertainty;
it stops if the timer does not then read the worst such path that much worse. Tried on the
first round's database in a session of its own: 11 register clock pins, and
``ready_row[7]`` to ``u_intake.g_slice[1].in_row[0]`` from -3.3 to -12.1 ps (sign-off:
-11.6 ps), with seven input paths under 0 (sign-off: six).

The second round as it now stands (``make eco-batch_partition ECO_VARIANT=eco2
PARTITION_CORES=11``, its flags as committed in fc220d3, ``ECO_REROUTE_NETS`` net421 among
them): 46 drivers to SLVT, 56 slew buffers, the port-hold step on 11
register clock pins, 14 hold buffers, setup +23.7 ps at SS and hold +3.6 ps at FF in the
flow's session (the extra uncertainty included), 143 nets routed again. Its route met no pin
without access:

.. code-block:: text

   7,647 / 1,621 / 1,053 / 618 / 547 / 448 / 428 / 419 / 386 / 378 / 340 / 326 / 318 / 256 /
   147 / 56 / 55 / 55 / 13 / 9 / 9 / 4 / 4 / 3 / 3 / 3 / 3 / 3 / 3 / 3 / 1 / 1 ...
   1 marker from its 31st pass on, about 1 h 20 min after the route began; still running when the
   work landed, so the round has no database, report or sign-off here

A local run of ``.ci/run`` on a fresh clone of fc220d3 with an empty ``HOME`` passed (13
checks) in 17 minutes 52 seconds, beside the second round's route (the CI run at nice 15).

Revision B's whole sign-off (``make signoff-top-eco-B SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record``),
started beside the first round's repair so that B's verdict would be read again without the
stale record row, was stopped by a watch on the machine's memory about half an hour in, when the available
memory fell under 2.5 GB as the first round's detailed route grew; it wrote no verdict, and it emptied the folder of B's
previous run (``build/signoff/hit_scheduler-B-eco``), so B's next use of that run (flat timing,
the top's ECO) needs the run again. B's figures in ``runs/signoff.csv`` are those of the
previous record.

What stands
-----------

The partition still hands off its base route. The first round (``eco``) is routed clean by
the router and passes LVS, DRC and the clock checks in sign-off; its open items are one corner
spacing, slew on 129 pins and hold on six input paths. The second round (``eco2``) repairs
those and routes incrementally; it must be run again to its end, signed off, and, if it
passes, handed off (``HANDOFF_VARIANT_batch_partition``, the top's ``BATCH_GDS`` and
``batch_gds``), after which both tops' views, GDS and sign-offs follow. The incremental route
of 143 nets took about as long as the route of every net (1 h 26 min), since its first three
passes keep the other nets' wires fixed and leave thousands of shorts for the later passes.
