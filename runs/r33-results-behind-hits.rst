Results behind backed-up hits, and the two-candidate rate
=========================================================

Two bench runs written from the requirements failed on the RTL of 6d1c257, and the RTL was
changed after its freeze for them, first at 05a38e6 and then, after a review of that change
found the first failure still open, at 2eb6518 and 406241e. This record gives the causes,
the changes and the figures before and after. The layout of every level is built again from
406241e; its figures are in the records that follow this one.

Results overtaken by candidates
-------------------------------

Run ``overtake`` holds ``hit_ready`` low until the hit path is full, then returns an accept
or a terminate for candidate A of ray Q and offers candidate X of Q 62 cycles later. X lies
beyond A's distance, so it must be culled on arrival. On 6d1c257:

.. code-block:: text

   BENCH FAIL test=overtake cycle 413: ray 58 candidate 000020 at 40400000 dispatched 28
   cycles after its handshake with hit_ready 0, but a result taken before it had committed
   40a00000, so it must be culled on arrival
   BENCH FAIL test=overtake cycle 505: ray 58 hit found=1 terminated=0 40400000 primitive
   000020 instance 00002, A's is found=1 terminated=1 40a00000 000010 00001

Every result, and every ray end, took one of the slice's four hit tokens when it issued and
held it to stage 4, or until its hit had left the hit collector if it closed the ray. An
insert without ``cand_last`` took none. With the tokens held by hits that waited for
``hit_ready``, A's result waited in the slice's result queue while X was admitted and judged
against the old distance. In the other-slice case the wait spread through the batch
partition's result router, whose head row popped only when every slice had taken its lanes.

First change (05a38e6). Only operations that could close a ray took a token, the result
queue let unmarked results pass marked ones, and the router let each slice read the rows on
its own. It passed the four cases of the run then. An independent review of the change
built a fifth case, twelve held rays with 24 results in Q's own slice: their results fill
the slice's result queue, all marked and without a token, so no result credit returns and
A's accept waits in the router. The run now holds that case as its third pair, and it fails
on 05a38e6 at every seed (13 to 18) with the message above.

Second change (2eb6518), at the cause: the room on the hit path is needed only to send a
hit, never to apply an operation. No operation takes a token at issue. A ray that finishes
in stage 4 while a place is free and nothing is owed closes and sends its hit. Otherwise its
record keeps it open and ended and the ray is owed its hit, and admission issues an emit
operation for an owed ray whenever a place is free (specification, Ray slice, Owed hits).
At 2eb6518 the owed rays waited in a 128-entry FIFO of rows, which kept the hits in
finishing order but took the slice's floorplan to 56.5% of its rows against the 56.0%
allowed (``make cts-ray_slice`` in the release graph stopped at the floorplan check). At
406241e they are one bit a row, searched round the rows from the row after the last emit,
and the floorplan reads 51.5% (5,538 um2 of cells, against 49.8% and 5,353 um2 at
6d1c257). A slice's waiting hits then leave in a free order, which the interface states. Since no result waits any more, the 05a38e6 result queue and router
changes went back to their 6d1c257 form. The review's other findings (a stale ended-ray bit
after a protocol error, tokens taken by first-cycle marks, the router's isolation being
bounded) were of those structures and went with them.

The two-candidate rate
----------------------

Run ``two_cand`` (seeds 17 to 20) offers rays of exactly two candidates with results 20 to
60 cycles after dispatch and fails below 1,500 candidates per 1,000 cycles. Each such ray
ends on its second candidate, so under the tokens its end and both results each held one,
and four a slice were too few. The owed hits take that wait away with the hit path's
receiving FIFOs still four deep.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``two_cand``, seeds 17 to 20
     - ``workload``, seeds 1 and 11
   * - 6d1c257 (tokens, 4 places)
     - 1,452, 1,459, 1,462, 1,456
     - 1,528, 1,539
   * - 05a38e6 with 4 places (trial build)
     - 1,443, 1,447 (seeds 17, 18)
     - not run
   * - 05a38e6 (8 places)
     - 1,587, 1,575, 1,578, 1,585
     - 1,485, 1,567
   * - 2eb6518 (owed hits in a FIFO, 4 places)
     - 1,550, 1,571, 1,550, 1,570
     - 1,576, 1,526
   * - 406241e (owed hits as a mask, 4 places)
     - 1,570, 1,545, 1,566, 1,563
     - 1,576, 1,546

On 2eb6518 the ``workload`` run of seeds 2 to 6, outside the bench's run list, gave 1,536,
1,512, 1,577, 1,567 and 1,539.

Figures at the ports
--------------------

A probe on the top-level bench, not committed, read the same figures on 05a38e6 and
2eb6518: a candidate enters slice 0's pipeline 5 cycles after its ``cand_`` transfer and a
result 3 cycles after its ``res_`` transfer; a lone candidate reaches ``disp_`` 28, 44 and
124 cycles after its transfer at ``FLUSH_CYCLES`` 4, 20 and 100; ``ERROR`` bit 1 is set 11
cycles after the open's transfer; after a core reset the readies are low at the sixth
rising edge and high again at the 140th after ``core_rst_n`` rises, and the core's busy flag
falls 16 cycles after the end of the reset. The interface gives these.

What was run
------------

On 2eb6518 and 406241e every bench run passes and ``make slice-test`` (``PENDING`` 6, 8
and 10) passes; ``make batch-test`` passes on 2eb6518, whose batch partition is that of
6d1c257 and of 406241e. The top bench builds only ``PENDING`` 8. Coverage and mutants run
in CI and in each level's sign-off, not here. The cell counts and timing of 2eb6518 come
from the layout runs that follow. The placements of 05a38e6 are in the table of runs: the
slice at +29.8 ps once its mark lookup had moved off the link inputs (with the lookup on
them, 11 levels from ``result_row``, it read +2.9 ps), and the batch partition at +4.4 ps,
with the new router's read path at +26 ps. Synthesized cells on 05a38e6 were 36,456 for the
slice (35,034 on 6d1c257) and 57,927 for the batch partition (56,244).
