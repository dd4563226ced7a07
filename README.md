# Hit shader scheduler

The any-hit and intersection shader scheduler of a GPU ray-tracing core. It
takes candidate hits from traversal, four a cycle, keeps them per ray in
distance order, culls those beyond the ray's committed hit, groups the rest
into 32-wide batches of one shader type for the shader issue port, and applies
the returning accept, ignore and terminate results per ray in distance order.
It is built in ASAP7 with OpenROAD-flow-scripts for 850 MHz at the SS corner,
as four hardened `ray_slice` partitions, one `batch_partition` and the top
`hit_scheduler` (about 210,000 cells after synthesis and 40 SRAMs).

![Top, revision A, routed](doc/images/top_A.png)

Revision A's routed top of the new layout (its ECO variant, drawn by `make picture-readme`
from its final DEF; run record: The batch partition's second and third ECO rounds, and the
tops against them): the four `ray_slice` partitions with their SRAMs in orange, the
`batch_partition` below them, the top's own M6 wiring in pink and M7 in green, the clock
entry at the southwest corner, and the pin prefixes of each edge. Revision B is the same
without the east strip. More pictures are in [Layout pictures](doc/layout.rst).

**Status: the block is not signed off.** The RTL changed after its freeze (specification, RTL
freeze), so that a result is no longer overtaken by a later candidate of its ray while hits
back up and rays of two candidates reach the sustained rate (run record: Results behind
backed-up hits, and the two-candidate rate). The layout of that RTL (the new layout) stands
at every level; three of its four level runs give SIGNOFF PASS, and revision A misses hold by
1.5 ps on one input path (run records: Layout of the owed-hit RTL, first partition runs; New
layout, the batch partition's ECO route and the tops; Reset edges at the ports, and ECO routes
from a fresh global route; Far register clock pins at the top, and a light ECO on the batch
partition; The batch partition's light ECO routed from a fresh global route, and a second
round; The batch partition's second and third ECO rounds, and the tops against them):

* the slice gives SIGNOFF PASS (28 checks);
* the batch partition hands off its third ECO round (flow variant `eco3`), which gives
  SIGNOFF PASS (27 checks; setup +19.8 ps at SS, hold +3.2 ps at FF, port skew 47.7 ps at SS,
  IR drop 0.32%). Its ECO runs in three rounds from the base route (3 markers, one a VDD
  short; setup -41.3 ps): the light ECO routed from a fresh global route (`eco`), a repair of
  that route's slew, input hold and one corner spacing, routed incrementally (`eco2`), and a
  repair of the four nets that the second route took over the slew limit (`eco3`);
* both top revisions' ECOs ran again against that round's views. Revision B gives SIGNOFF
  PASS (30 checks, levels and `[frozen]` to A among them; setup +30.8 ps at SS, hold +3.7 ps
  at FF, clock slew 38.6 ps at TT, IR drop 0.98%). Revision A gives SIGNOFF FAIL: 28
  checks pass, levels, DRC and LVS among them (setup +31.7 ps at SS, clock slew 50.8 ps at
  TT, IR drop 1.07%), and hold misses by 1.5 ps at FF on the input `hit_ready` to
  `u_hit/sent`, which the flow's own report read at +1.2 ps: the top's ECO judges input hold
  in a session with both corners, whose port budgets count from a register later at FF than
  sign-off's, a step that the batch partition's ECO has (`ECO_PORT_HOLD_FAST_MEAN`) and the
  top's does not yet. A's threshold-voltage swap may take cells to SLVT, which its setup
  needed;
* flat timing across the hierarchy fails: setup -78.1 ps (A) and -91.3 ps (B) on the top's
  paths into `u_slice3`, which the top meets against the slice's views and the slice meets
  alone; hold by up to 7.5 ps at FF on A's `hit_ready` path and 2.7 ps inside the batch
  partition. B's insertion delay and skew pass (489.4 to 588.1 ps, skew 98.6 ps at SS); A's
  insertion delay reaches 606.3 ps at SS (at most 595).

| Level | Verdict | What stands open |
| --- | --- | --- |
| `ray_slice` (ECO variant, new layout) | SIGNOFF PASS, 28 checks | nothing; setup +35.9 ps at SS, hold +8.2 ps at FF, IR drop 0.66%, utilization 54.7% at the base route |
| `batch_partition` (third ECO round `eco3`, new layout, the hand-off) | SIGNOFF PASS, 27 checks | nothing; setup +19.8 ps at SS, hold +3.2 ps at FF, port skew 47.7 ps at SS, clock slew 35.1 ps at TT, IR drop 0.32%; 24 figures recorded |
| `hit_scheduler` A (ECO variant, new layout) | SIGNOFF FAIL, 28 checks pass (levels, DRC and LVS included) | hold -1.5 ps at FF on 1 of 12,438 endpoints, `hit_ready` to `u_hit/sent` (slack); setup +31.7 ps at SS, clock slew 50.8 ps at TT, IR drop 1.07%; figures recorded |
| `hit_scheduler` B (ECO variant, `[frozen]` to A, new layout) | SIGNOFF PASS, 30 checks | nothing; setup +30.8 ps at SS, hold +3.7 ps at FF, clock slew 38.6 ps at TT, IR drop 0.98%; `[frozen]` logic, pins and pin order against A pass; levels pass |

The slice's ECO no longer routes again the nets of cells that it only swaps to another
threshold voltage (their pin shapes are the same), which had cost a repaired path 32 ps, and
judges each repair round on the extracted wires. The batch partition has its floorplan from
the data flow (358.128 x 66.960 um, 23,980 um2, within the 24,000 um2 goal, 50.3% utilized)
centred under the slice row; its base route ends after its 40 iterations at 3 markers, and
the route's detours took its setup from +56.3 ps at the global route to -41.3 ps, which its
ECO rounds repair. Every open
item stands in `signoff/pending` with its figure and cause. The function checks (lock,
design, bench, coverage, mutants) pass at every level.

**RTL freeze**: the specification, RTL freeze, gives the freeze commit, the
RTL changes made since under its rule, and the RTL commit that every level and
the hand-off views are built from. CI runs coverage at every level from the
freeze on.

## Targets and measured results

Figures are from the runs named (records in `runs/`, by title). A placement or
clock-tree figure is from the flow's own timing with estimated wires, so it is
an estimate of the routed result, and every figure rests on the typical-only
SRAM views.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 1.176 ns, 5% OCV, 35 ps uncertainty | no worse than -59 ps at placement (trial), 0 at sign-off | each level's own sign-off: `ray_slice` +35.9 ps (SIGNOFF PASS); `batch_partition` +19.8 ps (third ECO round, the hand-off, SIGNOFF PASS; its base route read -41.3 ps); top A +31.7 ps, top B +30.8 ps (ECO variants). Flat, the block misses: A -78.1 ps (top into `u_slice3`), B -91.3 ps (top into `u_slice3`) and -53.0 ps (into `u_slice2`) | new layout (RTL of 406241e): sign-off of each level, `make flat-timing clock-tree-report` for each revision on their extracted databases (run record: The batch partition's second and third ECO rounds, and the tops against them) |
| Hold at FF and SS | 0 at sign-off | each level's own sign-off: `ray_slice` +8.2 ps at FF; `batch_partition` +3.2 ps at FF (third ECO round, the hand-off); top A -1.5 ps at FF on `hit_ready` to `u_hit/sent`, top B +3.7 ps (ECO variants). Flat, the block misses at FF: A -6.5 ps (func) and -7.5 ps (shift) on `hit_ready` to `u_hit/sent`, -2.7 ps in `u_batch`; B -1.3 ps (func) into `u_batch` | new layout, the same runs |
| Sustained rate | at least 1,500 candidates per 1,000 cycles | rays of two candidates 1,570, 1,545, 1,566, 1,563 (seeds 17 to 20, the run fails below 1,500); mixed load 1,576 (seed 1) and 1,546 (seed 11) | bench `two_cand` and `workload` at 406241e (run record: Results behind backed-up hits, and the two-candidate rate) |
| Result to committed distance | at most 10 cycles | 7 cycles by design, culling seen 1 cycle after the result at the ports; with `hit_ready` held low and the hit path full, a later candidate of the ray is still culled | bench `latency` and `overtake` at 406241e; specification |
| Cells (planned 42,000, 38,000, 24,000; 1.5 times allowed, buffers and ties aside) | 63,000, 57,000, 36,000 | 41,186 placed in the routed slice (35,024 after synthesis); 56,244 batch after synthesis; top 25,527 after its tree (all at 6d1c257's RTL) | `make signoff-ray_slice` at 5e5e186; run records: Batch partition to GDS, Top routing against early partition views |
| SLVT share | at most 32% of cells | 9.5% of the block's 259,687 cells (LVT 35.2%, RVT 55.3%) | `make block-targets` in the release run (run record: Release run, and the partition ECO's rerouted wires) |
| Utilization | slice 54%, batch 52% | slice 54.1% (ECO variant), batch partition 50.3% on its seventh outline (358.128 x 66.960 um), both within 2 points | `make block-targets` in the release run (run record: Release run, and the partition ECO's rerouted wires) |
| Outline | 2:1; B narrowed by 10% from the east | A 522.720 x 261.360 um, B 470.448 x 261.360 um (batch partition 358.128 x 66.960 um, centred under the 422.064 um slice row; north strip 17.304 um) | `flow/hit_scheduler/floorplan.py` |
| Channels | at most 12 um | 6.48 um between slices, 10.8 um to the batch partition | `make top-floorplan-check` on the placed A and B |
| Mutants | 26 of 30 and 14 of 20 | slice 28 of 30 (control 17 of 20), batch partition 29 of 30 (20 of 20) at b617aa0; top 29 of 30 (20 of 20) at b0455db | `signoff run --only mutants -j 2`; design review, Surviving mutants |
| Coverage | 90% of lines and branches | lines 100% at every level; branches 100% (slice), 99.6% (batch partition), 99.8% (top) | `signoff run --only lock,design,coverage` at 13da4bb (RTL of 6d1c257) |
| Insertion delay, skew | 595 ps, 100 ps | across the hierarchy (flat, every level's extracted parasitics): A 507.6 to 606.3 ps at SS (misses), skew 98.6 ps at SS and 99.1 ps at FF; B 489.4 to 588.1 ps, skew 98.6 ps at SS and 93.0 ps at FF (passes); latest `u_batch/u_queue.g_type[5].u_queue.g_entry[20].odd_q[10]`; slice alone 262 ps mean arrival and 31.1 ps skew | `make clock-tree-report` for each revision on the new layout (same record) |
| Static IR drop | 2% top, 1% partitions | slice 0.66% (4.6 mV), batch partition 0.32% (2.2 mV), top A 1.07% (7.5 mV), top B 0.98% (6.9 mV) by sign-off's `ir` check with the partitions' pieced supply pins; power at the typical corner rests on the SRAMs' assumed figures, so these are estimates | new layout: each level's sign-off (same record; the slice: New layout, the batch partition's ECO route and the tops) |
| Revision B pins and strip | no differences, nothing in the strip | no differences on 362 north, 1,096 south and 372 west pins, 89 east pins in order, nothing in the strip (routed base layouts); B's hand-off LEF and Liberty against A's pass `make abstract-check-B`; B's `[frozen]` logic, pins and pin order against A's final layout pass in its sign-off | `make check-top-revisions`, `make abstract-check-B` and B's sign-off in the release run (run record: Release run, and the partition ECO's rerouted wires) |

The batch partition's first outline (51.84 um tall, sized like the slice from
its synthesized area at its target) and its second (60.48 um) did not route
globally. It is now 66.96 um tall, the most that the top's stack leaves, with
a smaller global-route reserve on M4 and M6. Its utilization therefore stays
under its target. Its detailed route converged in nine iterations on the
third rebuild's placement (run records: Batch partition routing, Batch
partition to GDS; Batch partition, fourth detailed route, ECO and sign-off).

## Release

No release has been made, and no commit is tagged. Release 1.0 waits for every level signed
off on one layout of the present RTL (406241e and later) and for one `make signoff` on the
release commit that runs from an empty build folder to its end without a hand on it; the
release graph (`mk/release.mk`) now takes the batch partition through its three ECO rounds
(`ECO_CHAIN_batch_partition`), and it has not run since. The ECO stages are scripts that read
the database they are given, and a partition's ECO routes again every signal net that its
source route's markers name. The previous layout's net lists, which the new layout does not
use, run at their commits: the slice's two nets of its M2 short (`ECO_REROUTE_NETS_ray_slice`
in `mk/flow.mk` at f88e8b9) and the batch partition's three marker nets (`ECO_REROUTE_NETS`
on the command line of `make eco-batch_partition` at 88aa528). Up to 9e85937 the tops' and
the batch partition's ECOs routed only their changed nets, in the ECO's own process; for the
tops that route stays in `flow/common/eco_route.tcl` and runs with
`TOP_ECO_ROUTE=incremental` on the command line. The batch partition's heavy ECO, routed from
a fresh global route, runs at f2fc753, and its light ECO routed incrementally on the base
route at 5467fae. The previous layout's release run was resumed three times after faults of
its own graph, each fixed in a commit of its own. The new layout's hand-off views of both
revisions (`make views`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per
corner, SDC per mode, a README in the folder that marks the estimates) were built from the
ECO variants that the last record's whole sign-offs judged; B's abstract passes `make
abstract-check-B`, and the pin table is unchanged. They are not a release.

## Sign-off and the project's own checks

The `signoff` command is the project's sign-off; only SIGNOFF PASS at every
level counts. `make signoff-LEVEL` runs it whole on a routed partition and
`make signoff-top-A` (or `-B`) on a routed top, `make signoff-top-eco-A` on its ECO
variant. `make signoff` rebuilds every level from a clean checkout to GDS, the ECOs
included, and then runs all of them and the project's own checks. In it the top is placed
and routed against early views of the partitions (their tree-stage databases) while the
partitions route, and the top's ECO, sign-off and views read the routed partitions' views.
Its steps log to `build/release`; a sign-off step ends once its run has written its report,
whatever the verdict, and the closing lines give each verdict. Never run it with `make -n`,
which executes its recursive steps. Two top sign-offs side by side at six jobs each ran out
of the machine's 48 GB in the release run, and the batch partition's detailed route (29 GB)
was killed for memory when a CI run, or a partition sign-off and the top's route, ran beside
it; run nothing else on the machine while the graph runs. A top sign-off was killed for
memory twice more when flat timing (about 3.6 GB a session) started beside both top
sign-offs.

The project's own checks cover what the command does not measure: scan shift
through every chain of every level (`make scan-shift-LEVEL`), flat timing across
the hierarchy with insertion delay and skew to every register and SRAM clock
pin (`make flat-timing`, `make clock-tree-report`), the partitions' floorplans
and scan chains, the top's channels and pin sides (`make top-floorplan-check`),
utilization and the Vt mix (`make block-targets`), revision B's pins and strip
(`make check-top-revisions`, `make strip-check`), revision B's hand-off views
(`make abstract-check-B`), wire ends that the GDS writer joined away in a top's ECO GDS
(`make gds-join-check-A`, `-B`), and a
four-state simulation of the top (`make xcheck`). Each is seen to fail on a bad
input, in CI or in `make check-cases`.

Where the command cannot serve the design, its item stays open in
`signoff/pending` with a reason that starts with `tool:`, and the smallest own
check stands in. No item is so at present. The top's IR drop was one until we
found that the fault lay in our partition abstracts: the command charges a
partition's current at the centre of each of its supply pin shapes, and the
abstracts drew each pin as one 100 um strap. They now draw it in pieces of the
partitions' 5.4 um M5 strap pitch, and the command's own `ir` check on the routed
tops read against such abstracts passes (1.06% and 1.13% on A, 1.02% and 1.22% on B,
against 2%; run record: Top, IR drop with the partitions' supply pins in pieces).
The routed tops predate the change, so their rows stay open until the next top
build. The own check that stood in, `make top-ir`, has left the project.

## Using it

| Command | What it does |
| --- | --- |
| `make test` | The CI checks, which `.ci/run` calls |
| `make bench` | The top-level testbench, every run, on Verilator |
| `make refcheck` | The Python reference model's own tests and the bench trace replay |
| `make xcheck` | Four-state check of the top on Icarus, and its bad case |
| `make slice-test`, `make batch-test`, `make top-test` | Unit tests of each level |
| `make model` | The two Murphi models (outside CI; needs the `rumur` package) |
| `make place-LEVEL`, `make cts-LEVEL`, `make route-LEVEL`, `make final-LEVEL` | A partition (`ray_slice`, `batch_partition`) through placement, clock tree, routing and GDS, under `build/` |
| `make eco-LEVEL`, `make eco-finish-LEVEL` | The scripted ECO on a routed partition (the batch partition's with the light steps of `flow/common/eco_steps.tcl`; `ECO_VARIANT=eco2` its second round, on the first round's route, and `ECO_VARIANT=eco3` its third, on the second's); the second runs its stages after the route again (the threshold-voltage swap after a full route or the batch partition's route, the final report and GDS) |
| `make route-probe-LEVEL` | The first iterations of a partition's detailed route (`PROBE_ITERATIONS`, 1 by default) in a flow variant of its own, and where their markers lie (`scripts/drc_markers.py`) |
| `make abstract-LEVEL` | A routed partition's LEF and Liberty views (slow, typical, fast) |
| `make abstract-early-LEVEL` | Early views of a partition from its clock-tree database (`ABSTRACT_DATABASE`), for the top before the partition is routed; their timing is an estimate |
| `make place-top-A`, `cts-top-A`, `route-top-A`, `final-top-A` (and `-B`) | The top of revision A or B through each stage |
| `make views` (or `make views-top-A`, `-B`) | Hand-off views of both revisions under `build/hit_scheduler_REVISION/views`: GDS, abstract LEF, Liberty at the slow, typical and fast corners, the final netlist, SPEF per corner and the SDC of each mode, with a README that marks the estimates |
| `make pin-table` | The pin table of both revisions from their hand-off LEFs ([Pin table](doc/pin_table.rst)) |
| `make abstract-check-B` | Revision B's hand-off LEF and Liberty against A's: outline, pins, tracks, obstructions, and the names and directions of both views |
| `make picture-readme` | The labelled picture at the head of this file |
| `make eco-top-A` (and `-B`), `make eco-top-finish-A` | The scripted ECO on a routed revision, from its last sign-off's parasitics, as the `eco` flow variant: copies of leaf clock buffers beside far register clock pins, repair, a route of every net from a fresh global route, and a threshold-voltage swap on the new wires; the second runs the stages after the route again |
| `make gds-top-eco-A` (and `-B`) | A revision's ECO GDS merged again with the partitions' GDS as they stand, when a partition's hand-off changes and its pins and outline do not |
| `make signoff-LEVEL`, `make signoff-top-A`, `make signoff-top-eco-A`, `make signoff` | Whole sign-off runs (see above); revision B's use `signoff/hit_scheduler_B.toml`, which holds B's pins and logic to A's final layout |
| `make checks`, `make check-cases` | The project's own checks, and their bad inputs |

`make test` (through `.ci/run`) took 10 minutes 28 seconds on a fresh clone with an empty
`build/` and an empty `HOME` (commit 83541e1, 13 checks passed), with the machine shared with
the release run's sign-off of revision A; the top level's mutant run and the slice's CI
placement are the longest parts.

`build/` is where every run writes. It may be a link to a cache folder; a fresh
clone starts with it empty.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS at every level counts), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenSTA (`sta`, flat timing), KLayout with its Python module
(layout pictures and the strip check), Python 3.11 or later, and Rumur (`apt-get install rumur`) for `make model`.

## Where things are

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural SRAM models |
| `tb/`, `tests/`, `model/` | Top-level testbench, unit tests and directed cases, the reference and Murphi models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configurations, floorplan generators and hooks per level |
| `scripts/` | The project's own checks (floorplan and scan, Vt mix) and the layout picture |
| `signoff/` | Sign-off configuration per level, the specification's limits, open items |
| `doc/` | Specification, interface, design review, protocol models |
| `runs/` | Table of runs and a record of each run that decided something |
