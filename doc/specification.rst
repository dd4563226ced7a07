Hit shader scheduler: specification
===================================

The hit shader scheduler sits beside the traversal unit in each ray-tracing
core. Traversal hands it candidate hits, four a cycle. The block keeps them per
ray in distance order, culls those beyond the ray's committed hit, groups the
survivors into batches of one shader type, and streams the batches to the
shader issue port, eight lanes a cycle. Shader results (accept, ignore,
terminate) come back eight a cycle, update the committed hit at once, and
retire per ray in distance order. When traversal has ended a ray and all its
candidates have retired, the committed hit leaves on the east port.

What is seen at the ports and registers is in the interface document (Hit
shader scheduler: interface). This document gives the structure, the sizes and
the budgets behind it.

The block is built in ASAP7 with OpenROAD-flow-scripts for 850 MHz (1.176 ns)
at the SS corner (0.63 V, 100 C) with 5% on-chip variation, hold also at FF.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Contents
   * - ``ray_slice``
     - 4
     - 128 rays: admission, ray update pipeline, payload gather, 10 SRAMs
   * - ``batch_partition``
     - 1
     - Ready queues, batch former, gather sequencer, dispatch stream, result router
   * - ``hit_scheduler``
     - top
     - Candidate distribution, ray allocation, hit collector, registers,
       AHB-Lite front end, clock-domain crossing, resets

The slice of a ray is ``ray_id[1:0]`` and its row is ``ray_id[8:2]``, so
consecutive rays spread over the slices. The partitions are hardened once and
placed as macros in the top.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (``func``)
     - Period (``shift``)
     - Drives
   * - ``core_clk``
     - 1.176 ns
     - 10 ns
     - Everything except the AHB-Lite front end
   * - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - The AHB-Lite front end in the west column

The two clocks are asynchronous. In ``shift`` mode ``scan_en`` is 1 and both
clocks run at 100 MHz. Only two kinds of path cross between the clocks: the
request and acknowledge of the register handshake through two-stage
synchronizers (with the held address, write data and read data qualified by
them), and the reset synchronizers.

Each reset input goes through a two-stage synchronizer in its own domain and
then a pipelined synchronous reset tree. The partitions get a registered
``rst_n``. Every flop has a synchronous reset or none.

The batch partition registers ``rst_n`` once more at its edge and again in
each unit (intake, queue, gather sequencer, each slice's response buffer,
dispatch, result router), so that no reset net reaches more than a few hundred
flops in one cycle. Its logic therefore enters and leaves reset two cycles
after its ``rst_n``. ``disp_valid`` and ``res_ready`` take their reset from the
edge register and are low from the second edge that samples ``rst_n`` low;
every other output of the partition is quiet from the third. The slices send
nothing on ``ready_`` while they sweep, and ``res_ready`` rises only after
``cfg_run``, so no transfer meets the partition's logic in reset. The core reset is also
synchronized into the fabric domain, where it makes the front end answer
ERROR.

Timing budgets
--------------

The setup budget of a core path is the period less the setup uncertainty,
with 5% derates on both clock paths and data:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1176
   * - Setup uncertainty
     - 35
   * - Flop clock-to-output and setup at SS (DFFHQN, typical)
     - about 90
   * - 5% derate on about 1,000 ps of data path
     - about 50
   * - Left for logic and wire, flop to flop
     - about 1000

SRAM read data arrives 218 ps after the clock edge in the typical-only macro
view, plus 10% derate (240 ps). Every SRAM read is therefore registered before
any logic uses it.

Port budgets count from the mean clock arrival at the registers. The external
share is the specification's. The internal share is the rest of the period.

.. list-table::
   :header-rows: 1

   * - Interface
     - External (ns)
     - Internal (ns)
     - Structure inside
   * - ``cand_``
     - 0.53
     - 0.646
     - Input flops, receiving FIFO of beats
   * - ``disp_``
     - 0.59
     - 0.586
     - Edge FIFO head flops; ``disp_ready`` pops the FIFO
   * - ``res_``
     - 0.59
     - 0.586
     - Input flops; ``res_ready`` from a flop
   * - ``hit_``
     - 0.47
     - 0.706
     - Edge FIFO head flops; ``hit_ready`` pops the FIFO
   * - ``alloc_``
     - 0.47
     - 0.706
     - Input flops, receiving FIFO
   * - ``ahb_``
     - 1.1 of 2.5
     - 1.4
     - Fabric-domain front end
   * - every port in ``shift``
     - 4.0 of 10
     - 6.0
     - Scan ports are not registered

Throughput
----------

The sustained rate is 3 candidates every 2 cycles (1,500 per 1,000 cycles).
With rays spread evenly over the slices, each slice sees 0.375 inserts a
cycle, 0.375 completions (a result or a drop) and 0.375/n opens for rays of n
candidates. A ray end on a candidate lane is folded into that insert, so the
ray update pipeline sees 0.8 to 0.94 operations a cycle for n of 2 or more,
against one a cycle.

A batch of 32 forms about every 21 cycles. The ready queue takes up to two
handles a cycle for each type (even and odd halves), so traffic of one shader
type, 1.5 handles a cycle, still meets the rate.

SRAM port occupancy
-------------------

At the sustained rate, per slice, with a fraction ``a`` of completions that are
accepts or terminates:

.. list-table::
   :header-rows: 1

   * - Port
     - Users
     - Occupancy
   * - Record SRAM read and write
     - Every update operation
     - 0.80 to 0.94
   * - Distance SRAM read (each of 4)
     - Inserts, accepts and terminates, plus the gathers of its own two slots
     - 0.375 + 0.375a + 0.094, at most 0.84
   * - Distance SRAM write (each of 4)
     - Inserts, and culls after a commit
     - at most 0.375 + 0.375a
   * - Payload bank (each of 4, single port)
     - One write per insert, one read per commit and one read per gather of its
       own two slots
     - 0.094 + 0.094a + 0.094, at most 0.28

The update pipeline has priority on every SRAM, so gathers take the idle
cycles. Two gathers proceed in one cycle when they fall in different pairs.

IR drop
-------

The static IR-drop limit of 3% of the supply is shared between the levels,
because their drops add: 2.0% at the top grid (M8 and M9 from the bump points
down to the partitions' M6 pins) and 1.0% in each partition (M6 down to the
rails). SRAM power is taken as 1.5 mW for each ``fakeregfile_128x64`` and
2 mW for each ``fakeram_256x64``. The top's share is the drop from the bump
pads to the partitions' pins with each partition's current drawn all along its
M6 pins, as its cells draw it; an analysis that charges a partition's current
at the centre of each pin shape carries it along the partition's own straps
and reads higher (run record: Top, IR drop at the partitions).

Ray slice
---------

Each slice owns 128 rays, one record row a ray. One operation a cycle enters
the ray update pipeline: a ray open, an insert (with the ray's end folded in
when the lane carries ``cand_last``), a ray end, a result or drop, a flush
check, or after reset one sweep row. Candidate-side operations and results
come from separate receiving queues and take turns when both wait, so a result
never waits behind inserts for more than a cycle.

Memories, with P = ``PENDING`` and P/2 pairs of slots:

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - Ray record
     - ``sram_2p_128x64``
     - 2 (3 at P of 9 and 10)
     - The record below, word w in SRAM w
   * - Pending distances
     - ``sram_2p_128x64``
     - P/2
     - Slot 2k in bits 31:0 and slot 2k+1 in bits 63:32 of SRAM k, row = ray row
   * - Candidate payloads
     - ``sram_1p_256x64``
     - P/2
     - Bank k holds slots 2k and 2k+1 at row {ray row, ``slot[0]``}

The ray record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Committed distance
   * - 55:32
     - Committed primitive
   * - 75:56
     - Committed instance
   * - 76
     - Hit found
   * - 77
     - Open
   * - 78
     - Ended
   * - 79
     - Terminated (a terminating slot has retired)
   * - 80+3j +: 3
     - State of slot j: 0 free, 1 outstanding, 2 culled, 3 done, 4 done terminate
   * - 80+3P+3j +: 3
     - Rank of slot j in distance order, 0 the closest (states 1, 3 and 4)

A closed ray has open, ended and terminated at 0 and every slot free. The
distance word keeps the candidate distance, which is the order key whatever a
result reports. A culled slot's distance is written to all ones, and so is
every slot's by the sweep. The payload word holds the primitive in bits 23:0,
the instance in bits 43:24 and the shader type in bits 46:44.

Slot choice. An insert takes its slot when it enters the pipeline, so its
payload can be written in stage 1 without meeting an accept's read of the same
single-port bank. A slice-wide pair counter, reset to 0, sets where the search
starts: the insert takes the first free slot at or after slot 2p, wrapping
round, and the counter steps to the next pair after every insert, one culled
on arrival included. After reset,
three inserts for one ray take slots 0, 2 and 4, and the next insert of any ray
starts its search at slot 6. Consecutive inserts therefore land in different
pairs, and gathers spread over the pairs.

Pipeline. Stage 1 reads the record, and for an insert, accept or terminate also
every distance word of the ray and the slot's payload bank (an insert writes
the payload instead). Stage 2 registers the read data, merges the bypass from
the operations two and three ahead, and makes the wide comparisons. Stage 3
applies the operation with a bypass from the operation one ahead. Stage 4
writes the record and the changed distance halves under the bit mask, sends the
handle on ``ready_``, and closes the ray once it has ended and every slot is
free. The operation three behind a write reads on the write's edge and gets the
old word, which the bypass replaces.

Admission. A busy mask per ray (128 x P flops) is looked up ahead of the
pipeline. An insert for a full ray parks in an 8-entry side buffer together
with every later operation of that ray, while other rays go ahead, and a flush
check enters the pipeline behind the ray's earlier inserts. The check sends a
flush marker on ``ready_`` only if the ray has handles that were sent and not
yet gathered (a per-ray ungathered count). An insert that waits for ``ready_``
credits raises no flush.

Owed hits. The hit of a finishing ray needs a place in its slice's receiving
FIFO in the hit collector, which holds 4 (``HIT_CREDITS``), and the slice
counts the free places. No operation waits for one. When a ray finishes in
stage 4 (ended, every slot free) and a place is free, it closes and sends its
hit at once. Otherwise the record keeps the ray open and ended, and the ray's
bit is set in a 128-bit owed mask. Stage 4 sends a hit itself only while no bit
is set and no emit is in the pipeline. While bits are set, admission issues an
emit operation whenever a place is free, for the first owed row at or after
the row after the last one emitted, chosen a cycle ahead, so emits are at least
two cycles apart. The emit takes the place as it issues, reads the record like
any operation, and closes the ray in stage 4. Nothing legal reaches an owed
ray: it has ended, and it is not opened again before its hit has been taken.

Latencies with nothing contending, counted from the cycle an input is valid at
the slice's port (cycle n):

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - Result or drop on ``result_``
     - Commit applied in stage 3 in cycle n+4, record written at the end of
       cycle n+5
   * - Candidate on ``cand_``
     - Handle valid on ``ready_`` in cycle n+6
   * - Gather request
     - Response in cycle n+3, one cycle later for each cycle in which stage 1
       holds an insert, accept or terminate
   * - Reset released
     - ``status_init_done`` 132 cycles after the first edge that samples
       ``rst_n`` high

Batch partition
---------------

Ready queue. Each shader type owns two batch buffers of 32 handles, used in
turn: one fills while the other waits for dispatch or is read out. A handle is
{slice, row, slot}, 12 bits, so the queue holds 8 x 64 handles in 6,144 flops.
Each buffer is split into an even and an odd half of 16 entries, so a type
takes up to two handles a cycle. Queue position p is entry p/2 of half p mod 2.
Every entry has one write source, the registered write port of its half, and
its own clock gate in place of a hold mux. A beat reads lane 2m from the even
half and lane 2m+1 from the odd half, with a one-hot select registered a cycle
ahead.

Intake. Each ``ready_`` link goes straight into an input register, then a
7-entry receiving FIFO and a head register. The slice starts with 8 credits,
which cover the FIFO and the head, because the input register always empties
into one of them. Each slice also has one marker register. A flush marker moves
into it from the head as soon as it is empty, or straight from the input
register when the FIFO and the head are empty, and returns its credit then.
Each cycle the queue takes up to two handles a type and one a slice, with the
slice priority rotating. A slice whose marker register is full keeps its
handles back until that marker's search starts, so a marker never waits on
another slice's heads. A type whose two buffers are both closed takes nothing,
and a slice whose head handle is of that type waits, so only its inserts stop.

Release. A type's filling buffer closes, which releases its batch, when it
holds 32 handles, when its first handle has waited ``FLUSH_CYCLES`` cycles, or
when a flush marker names a ray that has a handle in it. Markers are searched
one at a time. When no search runs, the queue starts one for the first waiting
marker at or after the rotating slice, reading the marker registers only. The
marker's {slice, row} is registered, and in the four cycles after the start
every type's beat read port reads its filling buffer one beat at a time. Each
of the eight lanes is compared with the key when its position is below the fill
that the buffer had before the start, so a type has eight comparators. The
queue takes no handle and the beat select holds during those four cycles. In
the cycle after the last beat only the buffers where the ray was found close,
and those types take no handle in that cycle. Every handle of the ray is found,
because all of them came ahead of the marker on its own link, and released
batches hold only handles queued before the search started. A marker costs
four cycles of intake and four of dispatch reads, and while it waits it holds
back only its own slice. The causes have the same effect and need no priority. Closed
buffers are served round robin over the types.

Gather and dispatch. A batch is read one beat at a time, beat k holding queue
positions 8k to 8k+7. A beat leaves the queue only when one of the four
dispatch storage entries is free, and each slice gets up to two gather
requests a cycle under its request credits and response buffer space. A culled
response clears its lane and sends a drop (action 3) back to the slice on
``result_``. Lanes are not compacted, so lane j of a beat is position 8k+j.
The ``disp_`` edge FIFO holds five beats (four entries and the output
register). A beat with no lane is not sent, ``disp_first`` and ``disp_last``
mark the first and last beats that carry a lane, and a batch whose lanes were
all culled sends no beat and is not counted. At most four beats are taken on
``disp_`` between a lane's gather request and its own dispatch.

Results. ``res_ready`` comes from a flop and is high only when ``cfg_run`` was
high two cycles before and the 4-row receiving FIFO has room. Each lane
goes to slice ``ray_id[1:0]``, up to two a cycle a slice under its 8 result
credits, with drops and results taking turns. A row leaves once every slice
has taken its lanes. A slice takes a result at least every other cycle (Ray
slice), so the head row waits at most about two cycles for each of its lanes.

Latencies and rates (directed partition tests with a stand-in slice):

.. list-table::
   :header-rows: 1

   * - Path or case
     - Figure
   * - Result taken on ``res_`` in cycle t to ``result_``
     - Cycle t+2
   * - ``gather_rsp_`` to ``disp_valid`` (final beat, port idle)
     - 4 cycles
   * - A lone handle and its marker, ``ready_`` to ``disp_valid``
     - 19 cycles (13 to ``gather_req_``)
   * - Flush time 1, ``ready_`` to ``disp_valid``
     - 15 cycles
   * - Sustained, 1.52 handles offered a cycle over 8 types
     - 1.50 handles a cycle, a batch every 21 cycles
   * - One shader type only
     - 1.52 handles a cycle

Result-to-commit latency
------------------------

An accept taken on ``res_`` in cycle t reaches its slice's port in cycle t+2,
is applied in stage 3 in cycle t+6, and its record is written at the end of
cycle t+7, so the committed distance moves 7 cycles after the result, against
the limit of 10. A candidate travels longer than a result (the candidate
distribution queue, then the slice's receiving queue and admission), so a
candidate taken on ``cand_`` in the cycle after the result is already judged
against the new distance. The testbench measures 1 cycle at ports for accepts
at the head and behind it (run ``latency``).

No result waits for room on the hit path (Ray slice, Owed hits), so these
figures hold while hits back up. The testbench checks this with ``hit_ready``
held low and the hit path full, with results of other rays in the same slice,
enough of them to fill its result queue, and in another slice (run
``overtake``).

Sizing of PENDING
-----------------

The number of pending slots a ray sets the slice's size and the rate. With the
targeted flush, 8 candidate credits a slice and the admission refill in place,
the bench's workload run (seeds 1 and 11) and a quick Yosys synthesis of the
slice gave:

.. list-table::
   :header-rows: 1

   * - ``PENDING``
     - Slice cells (quick synthesis)
     - Candidates per 1,000 cycles
   * - 6
     - about 23,500
     - 1,475 and 1,477
   * - 7
     - about 25,000
     - 1,478 and 1,550
   * - 8
     - 27,471
     - 1,572 and 1,526

Six slots would bring the slice nearest its first estimate of 21,000 cells, but
the block then misses the sustained rate of 1,500, which is a requirement. We
keep ``PENDING`` at 8, and the slice's planned size is corrected instead (see
the first-synthesis counts in the run records). The cell counts at 6 and 7 are
scaled from the counts measured before the candidate credits were raised
(20,294 and 21,815) by the same 3,180 cells, so they are estimates.

Rules settled by the protocol models
------------------------------------

The two Murphi models (Hit shader scheduler: protocol models) settled these
points, which the RTL follows:

* A ``ready_`` entry with ``ready_flush`` set is a flush marker for
  ``ready_row`` and carries no handle. The flush request travels down the
  update pipeline behind the ray's operations already admitted, and stage 4
  sends the marker only if the ray still has ungathered handles. A marker sent
  at admission could overtake the handle of an insert still in the pipeline,
  which then waited for the timeout.
* An insert that leaves the side buffer, fills its ray again and leaves a later
  insert of that ray waiting raises a flush request of its own.
* Culled slots leave the distance order and never hold up retirement. One
  operation retires the whole run of done slots at the head. When a
  terminating slot retires, the done slots behind it are freed at once.
* An operation that both commits and retires culls first.
* A ray's end waits behind its parked inserts. Results and drops never wait
  behind parked operations.
* A terminate reads the distance SRAMs, like an accept.
* A reported distance below the candidate's own distance is outside the
  interface. Culling relies on it, and the block does not check it.
* A candidate at exactly the maximum distance is dispatched but can never
  commit.

Partition budgets
-----------------

A path between two levels runs from a flop, across at most one channel of
12 um, into a flop after little logic. Each partition therefore keeps 576 ps
of the 1,176 ps period on its own side of every port and leaves 600 ps to the
other side and the channel: input and output delays of 600 ps in ``func``,
and 4.0 ns of the 10 ns in ``shift``, counted from the mean clock arrival at
the partition's registers. A port is driven by a BUFx2 cell and loaded with
4 fF, as at the top. The two 576 ps shares add to 1,152 ps, which leaves 24 ps
for the channel wire and the difference in clock arrival between the two
partitions. A 12 um wire on M5 or M6 takes a few picoseconds in this kit, and
the skew target of 100 ps across the hierarchy does not fit that margin, so
the top's clock trunk must keep the partitions' clock pins within about 20 ps
of each other. This is checked on flat timing once the trees are built.

Clock latency budget
--------------------

The insertion delay of ``core_clk`` is at most 595 ps and its skew at most
100 ps, over every register and SRAM clock pin of the flattened block, at SS
and at FF. Both are late arrivals with the 5% derate, measured from the
southwest clock port. We split them between the top's trunk and the
partitions' own trees as below, with the figures at SS. The partitions' trees
start at their ``core_clk`` pin, so a partition measured alone reads its own
row.

.. list-table::
   :header-rows: 1

   * - Segment
     - Latest arrival
     - Spread
   * - Top trunk, clock port to each partition's ``core_clk`` pin
     - 270 ps
     - 20 ps across the five pins
   * - Slice tree, ``core_clk`` pin to its registers and SRAMs
     - 290 ps
     - 50 ps
   * - Batch partition tree, ``core_clk`` pin to its registers
     - 290 ps
     - 50 ps
   * - Top's own registers, from the clock port
     - 560 ps
     - 490 to 560 ps
   * - Whole block
     - 560 ps (limit 595)
     - 70 ps (limit 100)

Every sink then arrives between 490 and 560 ps at SS, which leaves 35 ps of
the insertion limit and 30 ps of the skew limit for the difference between
flat timing and the levels' own timing. The FF corner scales the same trees
by about 0.7, so it fits when SS does.

The first full builds did not follow this budget. In flat timing of revision
A's ECO variant (``make flat-timing clock-tree-report`` at 7d41cea) the trunk
reached the slices' pins at 378 to 384 ps and the batch partition's pin at
198 ps, because the batch partition's own tree spread from 346 to 486 ps and
the top delayed the slices to meet it. The block then read 543.7 to 684.4 ps.
The trees of both partitions and the trunk are built to the rows above, and
``make clock-tree-report`` on the flat hierarchy is the measure.

Three inputs of the batch partition keep logic ahead of their first flop:
``disp_ready``, which pops the dispatch edge FIFO in the same cycle,
``res_*``, which drives the row write enable and the per-slice lane masks, and
``gather_rsp_*``, which drives the bank select and write enables. Input
registers for the last two would take 376 and 624 flops, where the batch
partition's scan chains have 38 free positions. These paths placed with at
least 2.9 ps of slack (run record: Batch partition timing).

Outline
-------

The outline comes from the partitions' outlines at their utilizations
(``flow/hit_scheduler/floorplan.py`` and the shared pin-side table). Across,
from west to east, revision B holds the core margin, the west column (ray
allocation, registers, AHB-Lite front end, reset synchronizers), the slice row
as wide as the batch partition, and the hit collector's column. Revision A adds
the east strip of 10% of its width. The height is half the width of revision A.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A (um)
     - Revision B (um)
   * - Die
     - 522.720 x 261.360
     - 470.448 x 261.360
   * - East strip
     - x from 470.448
     - given up
   * - Slice (each of four)
     - 100.656 x 159.840
     - the same
   * - Batch partition
     - 358.128 x 66.960, centred under the slice row
     - the same
   * - Channel between slices
     - 6.48
     - the same
   * - Channel between the slice row and the batch partition
     - 10.8
     - the same
   * - North strip (candidate distribution)
     - 17.304
     - the same
   * - Die area
     - 136,618 um2 (0.137 mm2)
     - 122,956 um2 (0.123 mm2)

North, south and west pins have the same coordinates in both revisions, and
east pins keep their order. The partitions sit at the same places in both.

The batch partition was first sized like the slice, from its synthesized area
at the 52% target with 10% of growth, which gave 51.84 um. After the clock tree
and hold repair it held 58% of its rows, 85% in its densest 40 um strip, and
global routing did not converge there (run record: Batch partition routing).
Sized from its cell area after the tree, 12,450 um2, at 50%, it was 60.48 um
tall, and global routing still did not converge: about 2,200 nets cross its
busiest vertical cut (x = 120 um), against about 2,700 horizontal tracks that
the router can use over that height. Its height is therefore set by those
tracks rather than by its area. At 66.96 um, the most that the top's stack
leaves, the same cut has about 3,000 tracks. The top takes the 15.12 um from
its north strip, so the top's outline is unchanged. The batch partition's
utilization then stands at about 43% after global route against its 52%
target, which stays listed as a miss. Global routing converged on this
outline, with M4 and M6 kept at a smaller reserve, but the detailed route has
not yet converged (run record: Batch partition to GDS).

From south to north the stack now fills the 261.36 um height: the core
margins, 4.296 um under the batch partition (the partition sits on the M4
track pitch at y = 5.376 um, and the ``disp_`` and ``res_`` wires run straight
up from the block's pins to its own), its 66.96 um, the 10.8 um link channel,
the 159.84 um slice row and 17.304 um of north strip, whose minimum is
16.2 um. The slice's second build held 57.6% of its rows after routing
against its 54% target, 3,903 of its hold buffers on scan inputs. With its
chains in clock order it holds 54.9% after the tree, so the slice's outline
stays (run record: Ray slice, second build to GDS).

RTL freeze
----------

The RTL is frozen at commit 6d1c257. It has since changed at 05a38e6, 2eb6518
and 406241e under the rule below (run record: Results behind backed-up hits,
and the two-candidate rate), and every level, both revisions and the hand-off
views are built from the RTL of 406241e. The first full pass
through routing and sign-off called for no further RTL change: its misses
were settled in the floorplan and the flow (run records: Batch partition
routing, Ray slice to GDS, Top clock tree and global route). From the freeze
on, an RTL change needs a reason from a report, a review finding or a failing
test, written in its commit message and in a run record. Coverage runs in CI
from the freeze on, at every level.
