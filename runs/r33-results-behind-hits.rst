Results behind backed-up hits, and the two-candidate rate
=========================================================

Two bench runs written from the requirements failed on the RTL of 6d1c257, and the RTL was
changed after its freeze for them (commit 05a38e6). This record gives the causes, the
change and the figures before and after. The layout of every level is built again from
this RTL; its figures are in the records that follow it.

Results overtaken by candidates
-------------------------------

Run ``overtake`` (seeds 13 to 16) holds ``hit_ready`` low until the hit path is full, then
returns an accept or a terminate for candidate A of ray Q and offers candidate X of Q 62
cycles later. X lies beyond A's distance, so it must be culled on arrival. On the old RTL:

.. code-block:: text

   BENCH FAIL test=overtake cycle 413: ray 58 candidate 000020 at 40400000 dispatched 28
   cycles after its handshake with hit_ready 0, but a result taken before it had committed
   40a00000, so it must be culled on arrival
   BENCH FAIL test=overtake cycle 505: ray 58 hit found=1 terminated=0 40400000 primitive
   000020 instance 00002, A's is found=1 terminated=1 40a00000 000010 00001

There were two causes. In the slice, every result took a hit token when it issued, while an
insert without ``cand_last`` takes none. With the slice's tokens held by hits that waited
for ``hit_ready``, A's result waited in the result queue behind results of other rays, and
X was admitted and judged against the old distance. In the batch partition, the result
router's 4-row FIFO popped its head row only when every slice's lanes in it had been sent,
so one slice whose results waited held back the results of every other slice.

Only a ray end, or a result or drop of a ray whose end has issued, can close a ray. Only
those take a token now. The result queue keeps a mark per entry, looked up from a vector
of ended rays, and offers the oldest entry that can issue, so a result that waits for a
token holds back only later results of its own ended ray, and no candidate of that ray can
follow it. The result router lets each slice work through the rows on its own and reads
the oldest row that a slice with credits still needs, so a waiting slice no longer blocks
the others (specification, Ray slice, Hit tokens, and Batch partition, Results).

The first form of the mark looked the vector up from the link inputs. The slice's placement
then read +2.9 ps of setup with the lookup on the worst paths (11 levels from
``result_row``). The mark is now looked up from the stored row in the cycle after the write,
and an entry counts as marked until then, which at worst takes a token that stage 4 gives
back. The result still enters the pipeline 3 cycles after its transfer on ``res_``.

The two-candidate rate
----------------------

Run ``two_cand`` (seeds 17 to 20) offers rays of exactly two candidates with results 20 to
60 cycles after dispatch, and fails below 1,500 candidates per 1,000 cycles. Each such ray
ends on its second candidate, so both of its results are of an ended ray and take a token,
as its end does. The mended mechanism alone does not change that demand, and four tokens a
slice were too few.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``two_cand``, seeds 17 to 20
     - ``workload``, seeds 1 and 11
   * - 6d1c257 (tokens 4)
     - 1,452, 1,459, 1,462, 1,456
     - 1,528, 1,539
   * - mended mechanism, tokens 4 (trial build)
     - 1,443, 1,447 (seeds 17, 18)
     - not run
   * - 05a38e6 (mended mechanism, tokens 8)
     - 1,587, 1,575, 1,578, 1,585
     - 1,485, 1,567

``HIT_CREDITS`` and each slice's receiving FIFO in the hit collector are therefore 8. The
``workload`` figure of seed 1 fell below 1,500 while seed 11 rose. Over ten further seeds
(2 to 9, 12, 13) of a trial build outside the bench's run list, the mean went from 1,519 on
the old RTL to 1,550, with the lowest seed at 1,509 against 1,462. The ``workload`` run has
no bound of its own; the two-candidate run is the bench's check of the sustained rate.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 6d1c257
     - 05a38e6
   * - Slice cells after the flow's synthesis
     - 35,034
     - 36,456
   * - Batch partition cells after synthesis (without buffers and ties)
     - 56,244 (51,784)
     - 57,927 (53,195), against 57,000
   * - Slice setup at placement, ideal clocks
     - not run on this machine
     - +29.8 ps (``make place-ray_slice``)
   * - Batch partition setup at placement, ideal clocks
     - not run on this machine
     - +4.4 ps, worst path ``gather_rsp_valid[0]`` to the response buffer fill

Every bench run, ``make slice-test`` (``PENDING`` 6, 8 and 10), ``make batch-test`` and
``make top-test`` pass on 05a38e6. The top bench builds only ``PENDING`` 8, so the new runs
were not run at 10. Coverage and mutants run in CI and in each level's sign-off, not here.
