# Hit shader scheduler

The any-hit and intersection shader scheduler of a GPU ray-tracing core. It
takes candidate hits from traversal, four a cycle, keeps them per ray in
distance order, culls those beyond the ray's committed hit, groups the rest
into 32-wide batches of one shader type for the shader issue port, and applies
the returning accept, ignore and terminate results per ray in distance order.
It is built in ASAP7 with OpenROAD-flow-scripts for 850 MHz at the SS corner,
as four hardened `ray_slice` partitions, one `batch_partition` and the top
`hit_scheduler` (about 115,000 placed cells and 40 SRAMs).

LAYOUT_PICTURE

**Status: not signed off.** TARGETS_STATUS

## Targets and measured results

TARGETS_TABLE

## Using it

| Command | What it does |
| --- | --- |
| `make test` | The CI checks (what `.ci/run` calls) |
| `make bench` | The top-level testbench, every run, on Verilator |
| `make refcheck` | The Python reference model's own tests and the bench trace replay |
| `make model` | The two Murphi models (outside CI, needs the `rumur` package) |
| `make place-ray_slice`, `make place-batch_partition` | A partition through placement, under `build/` |
| `make place-top-A`, `make place-top-B` | The top of revision A or B through placement |

`build/` is where every run writes. Link it to a cache folder if you like; a
fresh clone starts with it empty.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS at every level counts), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (layout pictures), Python 3.11
or later, and Rumur for `make model`.

## Where things are

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural SRAM models |
| `tb/`, `tests/`, `model/` | Top-level testbench, unit tests and directed cases, the reference and Murphi models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configurations, floorplan generators and hooks per level |
| `scripts/` | The project's own checks (floorplan and scan, Vt mix) |
| `signoff/` | Sign-off configuration per level, the specification's limits, open items |
| `doc/` | Specification, interface, design review, models |
| `runs/` | Table of runs and a record of each run that decided something |
