Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. A second reading of the plan
against the requirements followed. Each finding below gives the failing case,
its severity, the fix now in the specification (or the reason for none) and the
test or run that covers it. Bench runs are named by their ``+test`` argument
(run ``workload`` is ``+test=workload``). Models are the two Murphi models run
by ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four slices and the batch partition did not fit the first outline, and
       revision B even less.
     - serious
     - Outline sized from the partitions at their utilizations, with the east
       strip of revision B kept free of them.
     - Floorplan generator and check; revision check on its cases (the placed B is not yet compared)
   * - 2
     - The batch partition came out near 30,000 cells against 19,000.
     - serious
     - One write source and a clock gate per queue entry, outputs registered
       on the sending side only, gathers two a slice a cycle. Size taken from
       the first synthesis.
     - First-synthesis cell counts (runs/)
   * - 3
     - Registered ready loops overran two-entry skid buffers, so a one-cycle
       stall lost beats.
     - serious
     - Output edge FIFOs of four entries whose read side follows the ready pin;
       credit links between partitions as deep as the round trip.
     - Run ``stalls``
   * - 4
     - A stalled insert stopped the update pipeline, results too, and the block
       deadlocked.
     - serious
     - Admission before the pipeline, a side buffer for inserts of full rays,
       results and drops in their own queue.
     - Runs ``stalls`` and ``churn``; pipeline model (deadlock)
   * - 5
     - One ray with more than eight live candidates stopped the candidate port.
     - serious
     - The side buffer lets other rays go ahead, and a flush releases the
       ray's queued candidates at once.
     - Run ``workload`` (rays with more than eight candidates, rate figure)
   * - 6
     - An accept behind the head was held, so the committed distance stayed
       stale.
     - serious
     - Accepts and terminates commit on arrival; retirement order only frees
       slots and ends the search.
     - Run ``latency`` (accepts at the head and behind it, at most 10 cycles)
   * - 7
     - A reported distance overwrote the slot's order key and broke distance
       order.
     - serious
     - The slot keeps the candidate distance as its key; the commit takes the
       reported distance; ties by instance, then primitive.
     - Run ``directed`` (the order-key case, and full rays whose retirement
       order is read back at every start pair of the slot search); message
       model
   * - 8
     - A commit could not set the committed primitive and instance.
     - serious
     - An accept or terminate reads its slot's payload bank.
     - Every run's scoreboard (primitive and instance of every hit)
   * - 9
     - Configuration crossed clocks unsynchronized, and a reset of one domain
       split the copies.
     - serious
     - Registers in the core domain behind a held handshake; ERROR while the
       core is in reset; no request after a fabric reset until the acknowledge
       is low.
     - Run ``resets``; the sign-off crossings check needs the routed netlist and has not run
   * - 10
     - Ray records were never cleared after reset.
     - serious
     - Each slice sweeps its 128 rows after a core reset; ``cand_ready`` and
       ``alloc_ready`` stay low until then.
     - Run ``resets`` (reopen after reset); the four-state checks of the top
       (``make xcheck``) and of the slice (``make slice-test``)
   * - 11
     - A terminate culled held slots that nothing then freed.
     - serious
     - A slot whose result has arrived is never culled; a culled slot is freed
       by its drop or its result.
     - Run ``directed``; message model (every ray returns its hit)
   * - 12
     - The payload bank mapping broke at 6 and 10 pending slots.
     - serious
     - Bank k holds slots 2k and 2k+1, the pairs of distance SRAM k.
     - Slice tests at 6, 8 and 10 pending slots (``make slice-test``)
   * - 13
     - A terminated ray kept taking candidates.
     - serious
     - A ray whose terminate has retired culls every later candidate.
     - Run ``directed``
   * - 14
     - Drops had no flow control.
     - minor
     - Drops travel on the result link under its credits.
     - Runs ``directed`` (all-culled batch) and ``contention`` (a drop
       behind a long run of results for its slice)
   * - 15
     - A duplicated result after its slot was reused is applied to the new
       candidate.
     - minor
     - None. A dispatched bit per slot costs 1,024 flops a slice. The shader
       must return exactly one result per lane; a result for a free slot is
       flagged. Listed as a known weakness.
     - Run ``protocol`` (result for a free slot)
   * - 16
     - Registered partition scan ports and one chain per partition.
     - minor
     - Scan ports unregistered, chains sized per partition (at most 500 flops).
     - Floorplan and scan check (chain lengths, ends); no scan shift simulation yet
   * - 17
     - Opens and ends with two candidates a ray exceeded one update a cycle.
     - minor
     - A ray end on a candidate lane is folded into the insert.
     - Run ``churn`` (short rays)
   * - 18
     - East-west top-level buses could not cross partitions on M7.
     - minor
     - The batch partition spans the slice row; east-west buses use the north
       strip and the channel.
     - Not run yet (global route of the top)
   * - 19
     - The third follower on one ray read on the write's edge.
     - minor
     - Bypass from stages 2, 3 and 4; read-during-write stated.
     - Pipeline model; run ``directed`` (same-ray operations 1, 2 and 3 cycles
       apart)
   * - 20
     - Gathers were short of distance SRAM cycles.
     - minor
     - Distances read only for inserts and accepts; gathers by pairs; rotating
       first slot.
     - Run ``workload`` (rate figure)
   * - 21
     - A hit could leave with a culled slot still in flight.
     - minor
     - The hit leaves only when every slot is free.
     - Run ``directed`` (reopen); message model
   * - 22
     - A gathered lane could wait unbounded behind a low ``disp_ready``.
     - minor
     - A beat is gathered only when the dispatch FIFO has room.
     - Run ``stalls``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - A terminate beyond the closest hit still ended the ray, so the committed
       hit and ``hit_terminated`` depended on result order.
     - serious
     - A commit turns terminating slots beyond the new committed distance into
       plain ones; only a retired terminate culls later candidates.
     - Run ``directed`` (both orders, and a terminate behind a closer
       outstanding candidate from every even slot); every run's scoreboard (a
       terminated hit needs the results of every closer candidate dispatched
       before the terminate); message model
   * - 24
     - Separate ready pins on the candidate lanes let a ray's end overtake its
       last candidate.
     - serious
     - The four lanes are one beat with one ``cand_ready``; order is beat, then
       lane.
     - Run ``directed`` (end on a later lane than its candidate)
   * - 25
     - One handle a cycle per type could not carry single-type traffic at the
       rate.
     - serious
     - Each type's queue is split into even and odd halves, two handles a cycle.
     - Run ``single_type``
   * - 26
     - Results from before a core reset could corrupt rays after it.
     - serious
     - ``res_ready`` stays low until the sweep ends; results for free slots are
       dropped and flagged; the shader side must not return lanes dispatched
       before the reset.
     - Run ``resets`` (every slice's intake holds a handle of a blocked shader
       type when the core reset arrives)
   * - 27
     - One full ray held the flush request high and broke all traffic into tiny
       batches.
     - serious
     - A flush marker is sent once per blocked ray, behind its handles, only if
       some are not yet gathered, and releases only the partial batches that
       hold that ray's handles, with what was queued before it.
     - Runs ``workload`` and ``single_type`` (lanes per batch), ``slots``
       (flush per row and per side-buffer entry, and in every row of every
       slice a flush with each number of queued handles from 1 to 8),
       ``contention`` (two markers at once)
   * - 28
     - With a terminate, results that arrive after its slot retires are lost,
       so equal distances, or a terminate reporting a distance beyond a later
       slot's candidate distance, give outcomes that depend on result order.
     - minor
     - None. This is what a terminate means. The interface lists both cases,
       and the bench's model judges each hit from the order seen at the ports.
     - Run ``directed`` (model-derived cases); listed as a known weakness

Review of the hit path change
-----------------------------

The RTL change for results held behind backed-up hits (run record: Results behind
backed-up hits, and the two-candidate rate) was reviewed twice by reviewers who had no
part in it, given the requirements, the specification and the change. The first review
read 05a38e6 (hit tokens for closing operations only, marked result-queue entries, a
per-slice result router), the second 2eb6518 (owed hits in a FIFO of rows). Both built
bench variants and unit benches of their own, outside the project. The owed-hit mask of
406241e, which replaced the FIFO for its area, was not reviewed again; every bench run
passes on it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - With ``hit_ready`` low and no token free, eight marked results of ended rays
       filled a slice's result queue, no result credit returned, and an accept of a
       live ray waited in the router while a later candidate of its ray was
       dispatched (05a38e6).
     - serious
     - No operation waits for room on the hit path: a ray that finishes without
       room is owed its hit and an emit sends it later (2eb6518).
     - Run ``overtake`` (third pair: twelve held rays in Q's own slice), which
       fails on 05a38e6 at every seed tried
   * - 30
     - The per-slice router held back other slices only until its four rows were
       full; a slice without credits also stopped dispatch through its drops
       (05a38e6).
     - minor
     - Went with the router's return to its earlier form: no slice holds its
       results any more, so neither case arises.
     - Runs ``overtake`` (other-slice pair) and ``stalls``
   * - 31
     - An end of a closed ray set a stale bit in the ended-ray vector, and an
       illegal early reopen could lose one (05a38e6).
     - minor
     - Went with the vector.
     - None needed
   * - 32
     - The owed FIFO of rows cost about 2,000 cells a slice for an order that
       the requirements do not ask for (2eb6518).
     - medium
     - One bit a row, searched round the rows (406241e): the slice's floorplan
       reads 51.5% against 56.5% with the FIFO. The interface now leaves the
       order of a slice's waiting hits free.
     - Floorplan check of the slice in the release graph
   * - 33
     - The bench does not check that a slice's hits leave in finishing order
       while the hit path has room.
     - minor
     - None. A monitor inside the slices passed every bench run and caught
       mutated RTL copies, but the sign-off's design check forbids a bench that
       reaches inside the design, and finishing order is not seen at the ports.
     - Open: no bench check; every run's scoreboard checks that each hit leaves
       once
   * - 34
     - No bench run sends an operation to a ray that is owed its hit, or resets
       the core while hits are owed.
     - minor
     - None needed in the RTL. The bench now owes hits on purpose and sends a
       reopen, a result for a free slot, a second end and a candidate to owed
       rays, and resets the core while hits are owed.
     - Runs ``protocol`` and ``resets``
   * - 35
     - An open of a ray owed its hit was not described.
     - minor
     - Interface, Ray allocation: it is ignored and sets ``ERROR`` bit 1.
     - Run ``protocol``
   * - 36
     - Hits are owed even with ``hit_ready`` high (239 to 472 of about 5,300 in
       run ``two_cand``), each costing an emit in the pipeline.
     - minor
     - None. The rate stays above 1,500 in every ``two_cand`` run.
     - Run ``two_cand``
   * - 37
     - The return of a place by an emit that does not close its ray cannot fire.
     - note
     - Kept as a guard against a lost place.
     - None

Surviving mutants
-----------------

Each level's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs every bench run on each. With the RTL of commit
6d1c257 and the bench that holds directed cases 15 to 17, the first runs
caught 27 of 30 at each level. At commit fae71c4 the batch partition caught
28 of 30 and 19 of 20. Run ``contention`` was then added for the survivors:
a drop of a culled lane while its slice takes a long run of results and
inserts in turn, two flush markers at once whose rays' handles all lie at
queue position 8 or later, and batches filled in two parts with a pause after
25 to 31 candidates. Before commit b0455db each of types 0 to 6 had one of
these pauses, and from that commit every type has all seven. Run ``slots`` now also reuses rays 256
and 481 for ten epochs of seven flush markers each, with a random number of
queued candidates. The counts below come from these commands, run one after
the other, for the batch partition and the slice at commit b617aa0 and for
the top at commit b0455db:

.. code-block:: none

   signoff run signoff/batch_partition.toml --only mutants -j 2 --out build/mut_batch
   signoff run signoff/ray_slice.toml --only mutants -j 2 --out build/mut_slice
   signoff run signoff/hit_scheduler.toml --only mutants -j 2 --out build/mut_top

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``batch_partition``
     - 29 of 30
     - 20 of 20
   * - ``ray_slice``
     - 28 of 30
     - 17 of 20
   * - ``hit_scheduler``
     - 29 of 30
     - 20 of 20

Each mutant named below survived these runs or an earlier one. Those still
standing are weaknesses of the bench, or changes that no port shows, and stay
listed here:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Mutant
     - Outcome
   * - ``batch_partition``
     - ``u_result.res_valid[3]`` stuck at 1 in the illegal-action logic
     - Killed (commit fae71c4). The bench drives junk fields, action 3
       included, on every result lane whose ``res_valid`` is low, and
       ``ERROR`` bit 3 must stay clear.
   * - ``batch_partition``
     - ``u_result.contested[2]`` stuck at 0
     - Killed by run ``contention``. A drop for slice 2 then goes only in a
       cycle where the head result row has no lane of that slice left and a
       credit is free. With results at half rate, because slice 2 takes
       inserts in turn, the credit is not free in that cycle, so the drop
       waits for the end of the run of results. The ray's hit must leave
       within 100 cycles of the beat that left the culled lane out. It took
       16 cycles without the mutant and 214 with it, in a local build with
       the limit raised.
   * - ``batch_partition``
     - ``!search_busy`` stuck at 1 in ``u_queue.search_start`` (control draw)
     - Killed by run ``contention``. The second of two markers restarts the
       search after beat 0, so the first ray's handles at queue positions 8
       to 15 stay queued for the flush time of 4,095 cycles.
   * - ``batch_partition``
     - The queue's close condition with ``fill[t] != '0`` stuck at 1
     - Not killed. An empty filling buffer closes only when a marker search
       finds its ray in a buffer that closes for its flush time during the
       four search cycles. The empty batch is later read as one beat with no
       lane, which is discarded, so the beats on ``disp_`` keep their order,
       lanes and number, and ``BATCH_COUNT`` does not count it. Until the
       batch ahead of it has been read, its type takes no handle, which
       costs intake cycles only. The bench checks no intake timing that
       exact. We have not proved that no interface bound can be broken.
   * - ``ray_slice``
     - Payload bank 2's read enable stuck at 1 (``update_payload`` term of
       ``payload_read_en``)
     - Not killed. The bank then also reads at the gather address in idle
       cycles. Stage 2 and the gather response take the read data only in
       the cycle after a read of their own, so the difference reaches the
       slice's ``gather_rsp_`` data only while its valid is low, which the
       batch partition ignores. We read both users in the RTL. This was not
       proved with a tool, and no top-level test can show it.
   * - ``ray_slice``
     - Side-buffer entry 0 not marked waiting when placed
     - Not killed. The parked insert makes an extra trip through the held
       register, finds its ray still full and parks again with a second
       flush check, whose marker finds no handle left to release. Cycles
       only.
   * - ``ray_slice``
     - Row 64 (ray 256 in slice 0) misses its ungathered count's lane-1
       decrement
     - Killed by run ``slots``. With random numbers of queued candidates the
       drifting count reaches 16, which reads as 0, at a flush check of ray
       256 while handles are queued, so no marker is sent and they wait for
       the flush time.
   * - ``ray_slice``
     - ``lookup_any`` of the ungathered counts stuck at 1 (control draw)
     - Not killed. Every flush check then sends a marker. A marker for a ray
       with no queued handle finds nothing and closes no buffer, so it costs
       four cycles of intake only.
   * - ``ray_slice``
     - The row compare of a side-buffer wake-up stuck at 1 (control draw)
     - Not killed. A freed slot of any ray wakes every waiting entry. An
       entry whose ray is still full goes back to wait after a trip through
       the held register, so this costs cycles only.
   * - ``ray_slice``
     - ``held_free & next_any`` stuck at 0 in the refill of the next queue
       (control draw)
     - Not killed. The full next queue then cannot refill in the cycle in
       which the held register takes its head, which loses a cycle of
       candidate intake.
   * - ``hit_scheduler``
     - Dispatch lane 7 distance bit 31 stuck at 0
     - Not killed. No legal distance has bit 31 set, so a valid lane 7 is
       unchanged. The bit differs only on a lane 7 without
       ``disp_lane_valid`` that still holds a culled lane's all-ones
       distance, and the interface leaves those fields open.
   * - ``hit_scheduler``
     - ``fill[t] == BATCH - 3 && taken[t] != 2`` stuck at 0 in a type's
       two-handle space
     - Killed by run ``contention`` at commit b0455db. The mutant sits in
       type 6. A type 6 buffer whose fill rests at 29 with no handle taken
       then gets no space in the next cycle either, so it takes nothing
       until the buffer closes by the flush time or a marker. At commit b617aa0 run ``contention`` paused only type 4 at
       29, and the mutant survived.
   * - ``hit_scheduler``
     - Slice 1 row 120's ungathered add inverted
     - Killed by run ``slots``. The count then rises almost every cycle, and a
       flush check of ray 481 that reads it as 0 sends no marker.

Two earlier survivors in the slice (a row's ungathered count never reset) are
killed only because Verilator starts that count at a random value, which the
flush sweep of run ``slots`` then finds. With another start value they could
survive.
