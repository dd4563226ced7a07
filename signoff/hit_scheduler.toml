# Revision A by default; revision B with -D revision=B, an ECO database with -D variant=eco.
include = ["signoff/hit_scheduler.limits.toml", "flow/hit_scheduler/generated/$revision/power_sources.toml"]
name = "hit_scheduler-$revision"
design = "design.json"
patience = 3

[vars]
revision = "A"
variant = "base"
slice_views = "build/ray_slice/abstract"
batch_views = "build/batch_partition/abstract"
slice_gds = "build/ray_slice/results/asap7/ray_slice/eco/6_final.gds"
batch_gds = "build/batch_partition/results/asap7/batch_partition/base/6_final.gds"

[files]
synth = "build/hit_scheduler_synth/results/asap7/hit_scheduler/base/1_2_yosys.v"
odb = "build/hit_scheduler_$revision/results/asap7/hit_scheduler/$variant/6_final.odb"
gds = "build/hit_scheduler_$revision/results/asap7/hit_scheduler/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hit_scheduler_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hit_scheduler_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "ray_slice"
lef = "$slice_views/ray_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/ray_slice_slow.lib", typical = "$slice_views/ray_slice_typical.lib", fast = "$slice_views/ray_slice_fast.lib" }

[[macro]]
name = "batch_partition"
lef = "$batch_views/batch_partition.lef"
gds = "$batch_gds"
lib = { slow = "$batch_views/batch_partition_slow.lib", typical = "$batch_views/batch_partition_typical.lib", fast = "$batch_views/batch_partition_fast.lib" }
