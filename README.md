# Hit shader scheduler

The any-hit and intersection shader scheduler of a GPU ray-tracing core. It
takes candidate hits from traversal, four a cycle, keeps them per ray in
distance order, culls those beyond the ray's committed hit, groups the rest
into 32-wide batches of one shader type for the shader issue port, and applies
the returning accept, ignore and terminate results per ray in distance order.
It is built in ASAP7 with OpenROAD-flow-scripts for 850 MHz at the SS corner,
as four hardened `ray_slice` partitions, one `batch_partition` and the top
`hit_scheduler` (about 210,000 cells after synthesis and 40 SRAMs).

![Placed top, revision A](doc/images/top_placed_A.png)

The picture is revision A after placement (first metal and partition outlines;
the four slices in a row above the batch partition, the top's own rows around
them), drawn by `scripts/layout_picture.py`. That run placed the top against
stand-in partition views that have the partitions' outlines and ports but not
their timing, so its slack figure is an estimate.

**Status: not signed off.** Every level is synthesized and placed. No level
has a clock tree, routing or GDS yet, so the full `signoff` run cannot pass,
and every check that needs the routed database stands in `signoff/pending`.
The function checks (lock, design, bench) pass at every level, and the
mutant bar is met at the batch partition only.

## Targets and measured results

Figures are from the runs named (records in `runs/`, by title). A placement figure is
from the flow's own timing with ideal clocks and estimated wires, so it is an
estimate of the routed result, and it rests on the typical-only SRAM views.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 1.176 ns, 5% OCV, 35 ps uncertainty | no worse than -59 ps at placement (trial), 0 at sign-off | `ray_slice` +77.6 ps; `batch_partition` +6.9 ps on the first RTL, -209.9 ps on the present RTL (see below); top +27.3 ps (A) and +24.3 ps (B) with stand-in partition views | `place-ray_slice` at 7fe0cc8; run records: First placement of the partitions, Placement of the rate-carrying RTL |
| Sustained rate | at least 1,500 candidates per 1,000 cycles | 1,572 (seed 1), 1,526 (seed 11) | bench `workload` at dd3a34d; run record: Sustained rate |
| Result to committed distance | at most 10 cycles | 7 cycles by design, culling seen 1 cycle after the result at the ports | bench `latency`; specification |
| Cells (planned 42,000, 38,000, 24,000; 1.5 times allowed) | 63,000, 57,000, 36,000 | 35,034 a slice; 55,758 (51,240 without buffers) batch; 14,087 top | flow synthesis; run record: First synthesis of every level |
| SLVT share | at most 32% of cells | 5.6% in the placed slice | `place-ray_slice` |
| Utilization | slice 54%, batch 52% | slice 50.9% placed (53.5% planned); batch 50.9% planned | floorplan check |
| Outline | 2:1; B narrowed by 10% from the east | A 522.720 x 261.360 um, B 470.448 x 261.360 um | `flow/hit_scheduler/floorplan.py` |
| Channels | at most 12 um | 6.48 um between slices, 10.8 um to the batch partition | shared pin-side table |
| Mutants | 26 of 30 and 14 of 20 | slice 23 of 30, batch passes, top 25 of 30 | `signoff run --only mutants` at dd3a34d |
| Coverage | 90% of lines and branches | passes at the top | `signoff run --only coverage` at 80fd0c5 |
| Insertion delay, skew | 595 ps, 100 ps | not measured (no clock tree yet) | |
| Static IR drop | 2% top, 1% partitions | not measured (no routed grid yet) | |
| Revision B pins and strip | no differences, nothing in the strip | no differences on 362 north, 1,096 south and 372 west pins, 89 east pins in order, nothing in the strip | `make check-top-revisions` on the placed A and B (stand-in partition views) |

The batch partition's present RTL (with the targeted flush that brought the
rate to the goal) misses timing at placement by 210 ps. The worst paths are
its synchronous reset, which reaches about 6,000 flops across the 422 um wide
partition in one cycle, the link outputs whose flops also feed internal logic,
and the new one-marker-a-cycle intake. The first RTL placed with +6.9 ps. A
local reset pipeline, dedicated output flops and a marker queue are the next
changes (run record: Placement of the rate-carrying RTL).

## Using it

| Command | What it does |
| --- | --- |
| `make test` | The CI checks, which `.ci/run` calls |
| `make bench` | The top-level testbench, every run, on Verilator |
| `make refcheck` | The Python reference model's own tests and the bench trace replay |
| `make slice-test`, `make batch-test`, `make top-test` | Unit tests of each level |
| `make model` | The two Murphi models (outside CI; needs the `rumur` package) |
| `make place-ray_slice`, `make place-batch_partition` | A partition through placement, under `build/` |
| `make abstract-ray_slice`, `make abstract-batch_partition` | A partition's LEF and Liberty views from its placement |
| `make place-top-A`, `make place-top-B` | The top of revision A or B through placement |

`make test` took 25 minutes on a fresh clone with an empty `build/` (15 cores,
shared with other runs); the top level's mutant run is the longest part.

`build/` is where every run writes. It may be a link to a cache folder; a fresh
clone starts with it empty.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS at every level counts), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (layout pictures), Python 3.11
or later, and Rumur (`apt-get install rumur`) for `make model`.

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
