Protocol and pipeline models
============================

Two Murphi models check the per-ray protocol of the block. The message model follows one ray's messages between traversal, the
slice, the batch partition and the shader, with a message that a state does
not expect treated as an error. The pipeline model follows the slice's ray
update pipeline cycle by cycle, with its SRAM tables, its bypass and its
admission check, and compares every result with a sequential reference. Both
are checked exhaustively by Rumur at the smallest sizes at which requests
collide.

Running them
------------

``make model`` runs every configuration below one after another. For each
run it copies the model into ``build/model/``, sets the run's constants,
generates the verifier with ``rumur --threads 4 --deadlock-detection stuck``,
compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it under a five-minute
limit. A run passes only when the verifier exits with status 0 and prints
``No error found``, which includes every ``cover`` having been reached. A
missing tool, a constant that the run's settings do not find exactly once, a
verifier error or the time limit fails the target. It is not part of CI.

``make model-mutants`` seeds one fault at a time into a small configuration
and expects the verifier to reject it. It shows that each check can fail.

.. list-table:: Runs of ``make model`` (Rumur 2025.02.02, four threads)
   :header-rows: 1

   * - run
     - model and size
     - states
     - time (s)
   * - ``messages``
     - one ray, 3 slots, 4 candidates a life, distances 0 to 3 (maximum 3),
       two lives, one core reset
     - 13,615,483
     - 125
   * - ``messages_two_rays``
     - two rays in one slice, 2 slots, 3 candidates for ray 0 and 1 for
       ray 1, distances 0 to 2, side buffer of 2, one life
     - 9,271,443
     - 112
   * - ``messages_side_buffer``
     - one ray, 2 slots, 4 candidates a life, side buffer of 2, two lives
     - 2,450,500
     - 18
   * - ``pipeline``
     - two rays, 2 slots, 3 candidates for ray 0, distances 0 to 2, two
       lives, with ray 1 only opening and ending
     - 5,827,933
     - 90
   * - ``pipeline_three_slots``
     - one ray, 3 slots, 3 candidates a life, distances 0 to 2, two lives
     - 2,427,985
     - 36

The figures come from the last ``make model`` on the project machine, which
other jobs shared, so the times vary from run to run. A full run of the target
took eight minutes, and one of ``make model-mutants`` six. The two pipeline
runs were repeated after a comment in their model moved, and the table gives
the repeat.

Message model
-------------

The message model (``model/messages.m``) holds one slice with up to two rays,
the links around it and the agents at its ports. Every link is a bounded FIFO,
and every agent acts whenever its rule is enabled, so all interleavings are
explored.

.. list-table:: Parts of the message model
   :header-rows: 1

   * - part
     - modelled as
   * - traversal
     - opens a closed ray, sends candidates (distance, instance, primitive,
       shader type, ``last``) and a separate end, and takes the committed hit
   * - top to slice
     - one operation queue per slice, opens ahead of candidates
   * - admission
     - busy count per ray with inserts in flight, room in the ``ready_`` FIFO,
       side buffer, later operations of a ray behind its waiting insert
   * - update pipeline
     - one operation in flight between admission and its effect
   * - ``ready_`` link
     - handles and flush markers in order
   * - ready queue
     - one FIFO per shader type with a released flag per handle
   * - gather
     - the slice reads the slot's state when the request arrives, and the
       response (culled or not) waits in an ordered queue
   * - shader
     - returns ignore, accept or terminate for any dispatched lane in any
       order, with a reported distance at or beyond the candidate distance
   * - ``result_`` link
     - results and drops in one ordered queue
   * - core reset
     - once, in mid-traffic, clearing the block and the shader side, then a
       sweep of the rows with every port closed

The slice applies the rules of the specification: the commit rule with ties
broken by instance and then primitive, culling on arrival, the terminate
rule, retirement in distance order and the flush marker. Traversal opens
each ray a bounded number of times and sends a bounded number of candidates,
and every other rule moves a message one step on, so the state graph has no
cycle apart from a loop on the final state, in which every ray is closed and
every queue is empty. The verifier runs with stuck-state detection, so a
state with nothing enabled is a deadlock. In a finite graph without cycles
every path ends in a stuck state or the final one, so the final state is
reachable from every state. This is the liveness we need. Every opened ray
returns its hit, every dispatched lane returns and every handle is gathered.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - area
     - check
   * - ownership
     - Every gather, drop and result carries the owner tag of the candidate
       it was made for and must find that candidate in the slot. A result
       must find its slot outstanding or culled, and a drop must find it
       culled. An insert must find a free slot. No slot is freed twice or
       gets a second lane.
   * - data
     - The committed hit equals a reference that is kept apart from the
       design. The reference is the nearest accepted or terminated hit closer
       than the maximum distance, ties going to the smaller instance and then
       primitive, over the results that arrive before the search ends. The
       hit on the ``hit_`` port must equal it.
   * - culling
     - No candidate is culled on arrival, and no slot is culled by a commit,
       while its candidate could still win the commit rule. No outstanding or
       done-terminate slot lies beyond the committed distance.
   * - terminate
     - A search ends only on a done-terminate slot at or below the committed
       distance with a hit committed. After that the ray holds no outstanding
       or done slot.
   * - order
     - Candidates are applied in the order traversal sent them. The hit
       leaves only when every candidate has been applied, every slot is free
       and no message of the ray is in flight.
   * - flush
     - While a ray waits with its slots full, each of its handles not yet
       gathered is released, or has a flush marker or a pending flush request
       behind it.
   * - counts
     - The busy count equals the slots in use plus the inserts in flight, and
       the ungathered count never goes below zero.
   * - deadlock
     - No state other than the final one is stuck.
   * - covers
     - Each run must reach an insert parked for a full ray, a drop, a result
       for a culled slot, a commit with a nearer slot outstanding, a reported
       distance beyond a later candidate, a terminate demoted by a nearer
       commit, a held slot freed when the search ends, a candidate culled
       after the search ended, a search ended by a terminate, a hit found, a
       hit with ``terminated`` set and, in the two-ray run, an operation
       admitted ahead of a blocked ray.

These checks cover the design review's cases of held accepts (a commit with
a nearer slot outstanding, and no outstanding slot beyond the committed
distance), of the reported distance against the order key (the order key is
never the reported distance, and a reported distance beyond a later
candidate is reached), of a terminate culling held slots (done slots are
never culled, and the search end frees them), of a terminated ray taking
candidates (every later candidate is culled on arrival), of drops without flow
control (drops travel on the ``result_`` queue) and of a hit leaving with a
culled slot in flight (checked when the hit leaves, and the ray is reopened
in the runs with two lives).

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) is one slice's ray update pipeline,
one rule firing per clock edge. Its tables are the record SRAM (ray state,
slot states, order, committed distance and key), the distance SRAM (one entry
per slot, all ones once culled), the payload bank (the key of each slot) and
the busy mask of each ray in flops. The model keeps the order as a list of the
outstanding and done slots, nearest first, which stands for the rank of each
slot that the record stores. A culled slot leaves the order.

.. list-table:: Stages of the ray update pipeline
   :header-rows: 1

   * - stage
     - work
   * - 1
     - Read the record, and the distances for an insert, accept or terminate.
       Read the slot's payload for an accept or terminate, or write it for an
       insert. The SRAMs take the access at the end of the stage.
   * - 2
     - The read data is registered at the end of the stage.
   * - 3
     - Read-modify-write of the record and distances, registered into stage 4.
   * - 4
     - Write the record and the distance entries (masked). Send the handle
       or the committed hit, and clear the busy bits of freed slots.

Because the read happens at the end of stage 1 and the write at the end of
stage 4, an operation 1, 2 or 3 cycles behind another on the same ray reads
a word that is not yet written. A read on the edge of a write returns the old
word. Stage 4 therefore forwards its new record and its distance writes to
every earlier stage that holds the same ray: into the stage 3 input for an
operation one cycle behind, into the stage 3 register for one two cycles
behind, and into the stage 2 register, in place of the old SRAM word, for one
three cycles behind. Distance writes are merged entry by entry, oldest
first, because an operation that does not read the distances (an ignore or a
drop that ends the search) can still write all ones to some of them. The
payload bank needs no bypass, because the result for a slot cannot reach
stage 1 before the handle that its insert sends from stage 4.

An operation that commits and then retires culls first and walks the order
over what is left, passing over the slots it has just culled, so a done slot
beyond the new committed distance can still retire in the same cycle.

Admission follows the specification and adds no stall of its own. An insert
enters stage 1 only if its ray's busy mask, which includes the slots of
inserts in flight, has a free slot and the ``ready_`` FIFO has room for every
handle still to come. The insert takes the first free slot of the mask as it
enters, so it can write its payload in stage 1. Otherwise it waits in the side buffer, as do the later
operations of its ray, while other rays and every result and drop go ahead.

The environment sends opens, inserts (any distance, ``last`` or not), ends,
results (ignore, accept or terminate, at any reported distance at or beyond
the candidate's) and drops. A gather reads the distance entry straight from
the SRAM, so it can miss a cull still in the pipeline. Its lane then returns
a result, which frees the culled slot.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - check
     - how
   * - same record as a sequential model
     - The reference applies each operation to its own tables, one at a time,
       in pipeline order. The record, distance writes, handle, hit and freed
       slots that stage 3 computes from read and bypassed data must equal the
       reference's, and an idle ray's SRAM row must equal the reference row.
   * - admission
     - An insert's slot is always free in the record when stage 3 applies it,
       and no slot is reserved twice. The busy mask holds exactly the slots in
       use and those of the inserts in stages 1 to 4, and the ``ready_`` FIFO
       never
       overflows.
   * - order list
     - Checked on the reference alone. Every slot in use appears once, and
       apart from culled slots the list runs nearest first, equal distances
       in arrival order.
   * - protocol
     - Every operation finds the state it expects (an open ray, an
       outstanding or culled slot for a result, a culled slot for a drop). A
       read of an undefined field, such as a distance the operation did not
       read, is an error of the verifier.
   * - deadlock
     - As in the message model, with bounded work, no cycle and stuck-state
       detection.

What the models leave out
-------------------------

Both models are cut down to run within five minutes.

The message model has one slice. The batch partition is reduced to one FIFO
per shader type from which any head may be gathered at any time, which stands
for a full batch, the flush timeout and a flush alike, so batch size, round
robin, the 32-lane beats, the ``disp_`` FIFO and credit counts are not in it.
Links are one or two entries deep. A flush marker releases every handle queued
before it, so which partial batches a marker must close, beyond those holding
the blocked ray's handles, is not checked. The ``hit_`` link and hit collector
take every hit at once. The payload keys and shader types follow the
candidate's number in its ray, and the second ray of the two-ray run takes one
candidate and one life. The update pipeline is one operation deep. Traversal
and the shader side always obey the protocol, so illegal actions, duplicated
results, results for free slots and the sticky error bits are not exercised.
The core reset is taken once, only in mid-traffic and only in the ``messages``
run. Liveness is the absence of stuck states in a graph without cycles, not a
check under fairness.

The pipeline model has two rays, but the second one only opens and ends, so
inserts and results of two rays in one pipeline are checked at message level
only. It uses a single key, so ties by instance and primitive are left to the
message model. The three-slot run has one ray, whose three candidates never
block it. An insert takes the first free slot of its ray, not the one that the
rotating pair counter of the specification points to. Gathers take the
distance SRAM at any time, with no arbitration against the pipeline. Flush
requests, the ``hit_`` FIFO, the row sweep and core reset are not in it.

Neither model checks timing, the AHB-Lite port, clock-domain crossings or the
figures of the workload.

Counterexamples
---------------

Each counterexample below is a test case for the top-level testbench. The
model's trace is given first, at the model's size, then the same case at
``PENDING`` = 8. Both were found by the ``every handle of a blocked ray is
released or flushed`` invariant, and both leave a ray waiting for the flush
timeout (``FLUSH_CYCLES``, 256 by default) although the flush marker was
meant to release it. The testbench should set ``FLUSH_CYCLES`` to 4095 and
use a shader type that no other ray uses, so that the wait is plain.

**Flush marker ahead of an insert in flight.** One ray, 2 slots, maximum
distance 3. Open the ray. Candidate c0 at 1 is inserted and its handle sent.
Candidate c1 at 0 is admitted and is still in the update pipeline when
candidate c2 at 0 arrives and parks in the side buffer, the ray being full.
The slice sends the flush marker at once, so the marker is ahead of c1's
handle and c1 stays in the ready queue unreleased. The verifier stopped
there. Its shortest trace has all three candidates at 0, and we give c0 the
farther distance so that the harm shows. c0's result comes back, but c0 is
held behind c1, which is nearer and still outstanding, so no slot frees and
c2 waits for the timeout.

At full size, open a ray with maximum distance 10.0 and send nine candidates
back to back, seven at 8.0, 7.0, ... 2.0, then one at 1.0 and one at 0.5. The
slice admits one a cycle, so the ninth reaches admission while the eighth is
still in the pipeline. Return ignore for every lane. The candidate at 1.0
must be dispatched, and the one at 0.5 must enter, well before the timeout.

We decided that a flush request travels down the update pipeline behind the
operations admitted before it. In stage 4, after that cycle's handle, the
slice sends the marker if the ray then has handles not yet gathered.

**A ray blocked again with no flush.** One ray, 2 slots, side buffer of 2,
maximum distance 3. Open the ray. Candidates c0 at 1 and c1 at 1 fill it.
Candidate c2 at 0 parks and the flush releases c0 and c1. Candidate c3 at 0
parks behind c2. c0 returns ignore and retires, and c2 leaves the side buffer
for the freed slot. The ray is full again with c3 waiting, but no insert has
entered the side buffer, so no flush is sent and c2's handle is not
released. The verifier stopped there. What follows is that c1 returns but is
held behind c2, and c3 waits for the timeout.

At full size, open a ray with maximum distance 10.0 and send eight
candidates at 2.0, 3.0, ... 9.0, then two at 0.5, back to back. Return ignore
for the lane at 2.0 alone, wait 50 cycles, then return ignore for the other
lanes. The first candidate at 0.5 must be dispatched well before the
timeout. If the other results come back before the first 0.5 candidate has
entered, the slots free two at a time and the case is missed.

We decided that a ray also becomes blocked when an insert leaves the side
buffer, fills its ray and a later insert of that ray is still waiting. The
slice then raises a flush request too, which rides behind that insert.

No other counterexample was met, and the pipeline model found none in the
design as described above. Errors in the models themselves were fixed as they
were met and are not listed. One of them, a retirement walk that met slots its
own commit had just culled, led to the rule that an operation culls before it
retires.

Decisions for the specification
-------------------------------

Writing the models forced the following choices, which the models check as
stated.

#. The flush request rides the update pipeline, and a ray blocked again from
   the side buffer raises one too (the two counterexamples above).
#. A ``ready_`` beat with both ``ready_valid`` and ``ready_flush`` set carries
   the handle and then the marker. The slice sets the flush bit on the newest
   entry of its ``ready_`` FIFO and uses an entry of its own for a marker
   only when the FIFO is empty.
#. A culled slot does not hold up retirement of the slots behind it, because
   its result no longer counts. It is freed by its drop or its result.
#. One operation retires the whole run of done slots at the head of the
   order list. A pipeline that retired one slot per operation leaves a done
   slot behind with nothing left to retire it, and the ray never finishes.
#. When a terminate retires, every done slot held behind it is freed at once
   and every outstanding slot is culled.
#. A ray's end waits behind the ray's inserts in the side buffer. Results and
   drops never wait.
#. The reported distance of an accept or terminate must be at or beyond the
   dispatched candidate distance (``disp_dist``). Culling relies on it, since
   a candidate beyond the committed distance can then never win. The block
   does not check it.
#. The insert position is the number of slots in the order whose candidate
   distance is at or below the new distance, so equal distances retire in
   arrival order. Culled slots are out of the order. That is safe because a
   culled slot's candidate lies beyond the committed distance, while every
   insert lies at or below it.
#. An operation that commits and retires culls first and retires over the
   slots left in the order.
#. A terminate reads the distance SRAMs in stage 1 as an accept does, since a
   winning terminate culls too.
#. The busy bit of a freed slot, and the bit reserved by an insert that is
   culled on arrival, clear when the operation writes in stage 4.
#. With a terminate the outcome can depend on the order of results, and the
   specification should say that this order is free. Example: candidates A
   and B both at 2.0, B behind A in the order list, B with the smaller
   instance ID. A returns terminate and commits. If B's accept arrives
   before A retires, B's hit is committed and the hit leaves with
   ``terminated`` = 1 and B's primitive. If it arrives after, B has been
   culled and the hit is A's.
#. A candidate at exactly the maximum distance is not culled on arrival, but
   under the commit rule its accept can never commit while no hit is
   committed. The models keep both rules as they stand. Culling such a
   candidate would save its dispatch.

Two points are left open, and the models assume them away. No stall is
stated for a finishing operation when the slice's ``hit_`` queue is full, and
both models assume there is room. The pipeline model assumes that gathers
never delay an update operation's access to the distance SRAM and payload
bank, which holds when the update pipeline always wins that arbitration.

Seeded faults
-------------

``make model-mutants`` runs each fault below on a small configuration. Every
one was rejected in the runs that gave the figures above. The four threads
race, so the first error reported can differ from run to run, and the table
gives the ones seen.

.. list-table:: Seeded faults and the check that rejects each
   :header-rows: 1

   * - fault
     - rejected by
   * - flush marker sent at once, ahead of inserts in flight
     - flush invariant
   * - no flush when a ray is blocked again from the side buffer
     - flush invariant
   * - no demotion of a done-terminate slot beyond a new commit
     - search ended beyond the committed hit
   * - cull on arrival at equal distance
     - candidate culled on arrival that could still win
   * - commit culls done slots as well
     - deadlock
   * - a ray's end goes ahead of its waiting insert
     - ray end overtook a candidate, or a candidate for a ray that its end
       has already closed
   * - search end leaves held done slots
     - terminated ray holds a done slot
   * - commit rule without the tie break
     - hit differs from the reference
   * - one slot retired per operation
     - deadlock
   * - no bypass one cycle behind
     - operation finds the wrong ray state
   * - no bypass two cycles behind
     - operation finds the wrong ray state, or pipeline differs from the
       sequential reference
   * - no bypass three cycles behind (old word used)
     - pipeline differs from the sequential reference, or operation finds
       the wrong ray state
   * - bypass without the ray compare
     - operation finds the wrong ray state
   * - record bypassed but not the distance entries
     - read of a distance that was never written
   * - admission takes a slot that is free in the SRAM but reserved by an
       insert in flight
     - slot reserved twice
   * - new candidate placed ahead of equal distances
     - order-list invariant
