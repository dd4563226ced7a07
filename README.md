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

Revision A's routed top (its ECO variant, drawn by `make picture-readme` from its final DEF
at 1adfa2f): the four `ray_slice` partitions with their SRAMs in orange, the
`batch_partition` below them, the top's own M6 wiring in pink and M7 in green, the clock
entry at the southwest corner, and the pin prefixes of each edge. Revision B is the same
without the east strip. More pictures are in [Layout pictures](doc/layout.rst).

**Status: the block is not signed off.** The RTL changed at 2eb6518 and 406241e, so that a
result is no longer overtaken by a later candidate of its ray while hits back up and rays of
two candidates reach the sustained rate (run record: Results behind backed-up hits, and the
two-candidate rate). The layout of that RTL (the new layout) has been built at every level,
from a fresh clone with an empty build folder, but not finished (run records: Layout of the
owed-hit RTL, first partition runs; New layout, the batch partition's ECO route and the tops):

* the slice gives SIGNOFF PASS (28 checks);
* the batch partition's route repeats the previous layout's pass for pass, and its sign-off
  is SIGNOFF OPEN on the same items (3 route markers, one of them a VDD short, setup -41.3 ps,
  slew, port skew). Its ECO repairs setup and slew on the extracted wires but its route does
  not end, so it hands off its base route again (3165a8a);
* both top revisions route to 0 markers against the partitions' early views. Their ECOs
  against the routed views did not route: after a stop on a pin without access in the north
  strip, A's route stood at 1,445 router markers for 60 passes and B's at 973, nearly all in
  that strip. A's ECO variant, read by sign-off's timing, power and routing checks only
  (not a whole run), meets setup (+15.6 ps at SS) and hold (+6.0 ps at FF) against the
  partitions' views, IR drop (1.07%), routing and LVS (`--only lvs`; DRC was stopped before it ended), and misses clock slew on 7 pins (132.3 ps
  at TT, at most 60). Neither top's whole sign-off, the hand-off views, flat timing nor the
  project's own checks have run on the new layout.

The tops' rows below that carry figures of whole sign-offs, flat timing and views are of the
previous layout (RTL of 6d1c257, release run), on which each top revision passed setup, hold,
clocks and IR drop in its own sign-off and stayed open on one slew pin and behind the batch
partition, and the block as a whole did not meet setup, hold or its clock limits: flat
timing of the same routed databases, with every level's extracted parasitics, failed setup
by up to 41.3 ps and hold by up to 15.4 ps at FF, and the insertion delay and skew across the
hierarchy were over their limits (rows Setup, Hold and Insertion delay below).

| Level | Verdict | What stands open |
| --- | --- | --- |
| `ray_slice` (ECO variant, new layout) | SIGNOFF PASS, 28 checks | nothing; setup +35.9 ps at SS, hold +8.2 ps at FF, IR drop 0.66%, utilization 54.7% at the base route |
| `batch_partition` (base route, new layout) | SIGNOFF OPEN, 21 checks pass | 3 route markers on M3 beside the supply via stacks, one of them a VDD short (routing, lvs); setup -41.3 ps at SS on 38 endpoints; slew on 242 pins at SS; port skew 61.6 ps on 1 register; its ECO's route does not end |
| `hit_scheduler` A (ECO variant) | new layout: not run whole | new layout: the ECO's route stood at 1,445 router markers; clock slew 132.3 ps on 7 pins; setup, hold, IR, routing, electrical and LVS pass in partial runs (DRC not ended). Previous layout: SIGNOFF FAIL, 23 checks pass, setup +47.8 ps, hold +8.7 ps, slew over by 2.1 ps on one pin, levels open behind the batch partition; flat timing failed (setup -41.3 ps in `u_batch` and -39.3 ps in `u_slice3`, hold -12.2 ps at FF in `u_batch` and -7.9 ps at FF on the top's own paths) |
| `hit_scheduler` B (ECO variant, `[frozen]` to A) | new layout: not run | new layout: the ECO's route stood at 973 router markers. Previous layout: SIGNOFF FAIL, 23 checks pass, setup +40.6 ps, hold +9.9 ps, `[frozen]` logic, pins and pin order against A's final layout pass; slew over by 0.8 ps on one pin; `macros` failed on the partitions' earlier routed LEFs; levels open behind the batch partition; flat timing failed (setup -41.3 ps in `u_batch` and -10.2 ps in `u_slice0`, hold -15.4 ps at FF in `u_batch`) |

The slice's ECO no longer routes again the nets of cells that it only swaps to another
threshold voltage (their pin shapes are the same), which had cost a repaired path 32 ps, and
judges each repair round on the extracted wires. The batch partition has its floorplan from
the data flow (358.128 x 66.960 um, 23,980 um2, within the 24,000 um2 goal, 50.3% utilized)
centred under the slice row; its route ends after its 40 iterations at 3 markers, and the
route's detours took its setup from +56.3 ps at the global route to -41.3 ps. Every open
item stands in `signoff/pending` with its figure and cause. The function checks (lock,
design, bench, coverage, mutants) pass at every level.

**RTL freeze** is declared at commit 6d1c257, the last commit that changed
`rtl/` (specification, RTL freeze). An RTL change after it needs a reason from
a report, a review finding or a failing test, written in its commit and in
`runs/`. CI runs coverage at every level from the freeze on.

## Targets and measured results

Figures are from the runs named (records in `runs/`, by title). A placement or
clock-tree figure is from the flow's own timing with estimated wires, so it is
an estimate of the routed result, and every figure rests on the typical-only
SRAM views.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 1.176 ns, 5% OCV, 35 ps uncertainty | no worse than -59 ps at placement (trial), 0 at sign-off | each level's own sign-off: `ray_slice` +35.9 ps (SIGNOFF PASS, RTL of 406241e; run record: Layout of the owed-hit RTL, first partition runs); `batch_partition` -41.3 ps on 38 endpoints (base route, the same on the new layout as on the previous; +56.3 ps at its global route); top A +47.8 ps, top B +40.6 ps (ECO variants, previous layout); A's ECO variant of the new layout +15.6 ps in a partial run (run record: New layout, the batch partition's ECO route and the tops). Flat, the block misses: A -41.3 ps (`u_batch`) and -39.3 ps (`u_slice3`), B -41.3 ps (`u_batch`) and -10.2 ps (`u_slice0`) | release run at 6d1c257's RTL; `make flat-timing` for each revision (run record: Release run, and the partition ECO's rerouted wires) |
| Hold at FF and SS | 0 at sign-off | each level's own sign-off: `ray_slice` +8.2 ps at FF (RTL of 406241e); `batch_partition` +0.07 ps at FF (new layout); top A +8.7 ps, top B +9.9 ps at FF (ECO variants, previous layout); A's ECO variant of the new layout +6.0 ps at FF in a partial run. Flat, the block misses at FF: A -12.2 ps (func) and -11.0 ps (shift) in `u_batch` and -7.9 ps on the top's own paths, B -15.4 ps (func) and -12.7 ps (shift) in `u_batch` | release run at 6d1c257's RTL; `make flat-timing` for each revision (same record) |
| Sustained rate | at least 1,500 candidates per 1,000 cycles | rays of two candidates 1,570, 1,545, 1,566, 1,563 (seeds 17 to 20, the run fails below 1,500); mixed load 1,576 (seed 1) and 1,546 (seed 11) | bench `two_cand` and `workload` at 406241e (run record: Results behind backed-up hits, and the two-candidate rate) |
| Result to committed distance | at most 10 cycles | 7 cycles by design, culling seen 1 cycle after the result at the ports; with `hit_ready` held low and the hit path full, a later candidate of the ray is still culled | bench `latency` and `overtake` at 406241e; specification |
| Cells (planned 42,000, 38,000, 24,000; 1.5 times allowed, buffers and ties aside) | 63,000, 57,000, 36,000 | 41,186 placed in the routed slice (35,024 after synthesis); 56,244 batch after synthesis; top 25,527 after its tree (all at 6d1c257's RTL) | `make signoff-ray_slice` at 5e5e186; run records: Batch partition to GDS, Top routing against early partition views |
| SLVT share | at most 32% of cells | 9.5% of the block's 259,687 cells (LVT 35.2%, RVT 55.3%) | `make block-targets` in the release run (run record: Release run, and the partition ECO's rerouted wires) |
| Utilization | slice 54%, batch 52% | slice 54.1% (ECO variant), batch partition 50.3% on its seventh outline (358.128 x 66.960 um), both within 2 points | `make block-targets` in the release run (run record: Release run, and the partition ECO's rerouted wires) |
| Outline | 2:1; B narrowed by 10% from the east | A 522.720 x 261.360 um, B 470.448 x 261.360 um (batch partition 358.128 x 66.960 um, centred under the 422.064 um slice row; north strip 17.304 um) | `flow/hit_scheduler/floorplan.py` |
| Channels | at most 12 um | 6.48 um between slices, 10.8 um to the batch partition | `make top-floorplan-check` on the placed A and B |
| Mutants | 26 of 30 and 14 of 20 | slice 28 of 30 (control 17 of 20), batch partition 29 of 30 (20 of 20) at b617aa0; top 29 of 30 (20 of 20) at b0455db | `signoff run --only mutants -j 2`; design review, Surviving mutants |
| Coverage | 90% of lines and branches | lines 100% at every level; branches 100% (slice), 99.6% (batch partition), 99.8% (top) | `signoff run --only lock,design,coverage` at 13da4bb (RTL of 6d1c257) |
| Insertion delay, skew | 595 ps, 100 ps | across the hierarchy (flat, every level's extracted parasitics): A 495.9 to 611.7 ps at SS, skew 115.8 ps at SS and 106.4 ps at FF; B 485.0 to 604.5 ps, 119.5 and 105.7 ps (misses, both set by the batch partition's `u_result.read_ptr`); slice alone 262 ps mean arrival and 31.1 ps skew | `make clock-tree-report` for each revision in the release run (run record: Release run, and the partition ECO's rerouted wires) |
| Static IR drop | 2% top, 1% partitions | slice 0.66% (4.6 mV), batch partition 0.32%, top A 1.06% (7.4 mV), top B 0.97% (6.8 mV) by sign-off's `ir` check with the partitions' pieced supply pins; power at the typical corner rests on the SRAMs' assumed figures, so these are estimates | release run (run record: Release run, and the partition ECO's rerouted wires) |
| Revision B pins and strip | no differences, nothing in the strip | no differences on 362 north, 1,096 south and 372 west pins, 89 east pins in order, nothing in the strip (routed base layouts); B's hand-off LEF and Liberty against A's pass `make abstract-check-B`; B's `[frozen]` logic, pins and pin order against A's final layout pass in its sign-off | `make check-top-revisions`, `make abstract-check-B` and B's sign-off in the release run (run record: Release run, and the partition ECO's rerouted wires) |

The batch partition's first outline (51.84 um tall, sized like the slice from
its synthesized area at its target) and its second (60.48 um) did not route
globally. It is now 66.96 um tall, the most that the top's stack leaves, with
a smaller global-route reserve on M4 and M6. Its utilization therefore stays
under its target. Its detailed route converged in nine iterations on the
third rebuild's placement (run records: Batch partition routing, Batch
partition to GDS; Batch partition, fourth detailed route, ECO and sign-off).

## Release

No release has been made, and no commit is tagged. Release 1.0 waits for three things: a
layout of the present RTL (406241e and later) at every level, the batch partition free of
its route markers (on the previous layout one of them was a supply short, which LVS fails),
and one `make signoff` on the release commit that runs from an empty build folder to its end
without a hand on it. The ECO stages are scripts that read the database they are given, and a
partition's ECO now routes again every signal net that its source route's markers name. The
previous layout's net lists, which the new layout does not use, run at their commits: the
slice's two nets of its M2 short (`ECO_REROUTE_NETS_ray_slice` in `mk/flow.mk` at f88e8b9)
and the batch partition's three marker nets (`ECO_REROUTE_NETS` on the command line of
`make eco-batch_partition` at 88aa528). The run whose figures stand above was resumed three times after faults
of its own graph, each fixed in a commit of its own. Its hand-off views of both revisions
(`make views`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per
mode, a README in the folder that marks the estimates) built, and B's abstract passes
`make abstract-check-B`; they are not a release.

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
it; run nothing else on the machine while the graph runs.

The project's own checks cover what the command does not measure: scan shift
through every chain of every level (`make scan-shift-LEVEL`), flat timing across
the hierarchy with insertion delay and skew to every register and SRAM clock
pin (`make flat-timing`, `make clock-tree-report`), the partitions' floorplans
and scan chains, the top's channels and pin sides (`make top-floorplan-check`),
utilization and the Vt mix (`make block-targets`), revision B's pins and strip
(`make check-top-revisions`, `make strip-check`), revision B's hand-off views
(`make abstract-check-B`), and a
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
| `make eco-LEVEL` | The scripted ECO on a routed partition |
| `make route-probe-LEVEL` | The first iterations of a partition's detailed route (`PROBE_ITERATIONS`, 1 by default) in a flow variant of its own, and where their markers lie (`scripts/drc_markers.py`) |
| `make abstract-LEVEL` | A routed partition's LEF and Liberty views (slow, typical, fast) |
| `make abstract-early-LEVEL` | Early views of a partition from its clock-tree database (`ABSTRACT_DATABASE`), for the top before the partition is routed; their timing is an estimate |
| `make place-top-A`, `cts-top-A`, `route-top-A`, `final-top-A` (and `-B`) | The top of revision A or B through each stage |
| `make views` (or `make views-top-A`, `-B`) | Hand-off views of both revisions under `build/hit_scheduler_REVISION/views`: GDS, abstract LEF, Liberty at the slow, typical and fast corners, the final netlist, SPEF per corner and the SDC of each mode, with a README that marks the estimates |
| `make pin-table` | The pin table of both revisions from their hand-off LEFs ([Pin table](doc/pin_table.rst)) |
| `make abstract-check-B` | Revision B's hand-off LEF and Liberty against A's: outline, pins, tracks, obstructions, and the names and directions of both views |
| `make picture-readme` | The labelled picture at the head of this file |
| `make eco-top-A` (and `-B`) | The scripted ECO on a routed revision, from its last sign-off's parasitics, as the `eco` flow variant |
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
