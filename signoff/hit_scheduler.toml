include = "signoff/hit_scheduler.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/hit_scheduler_A/results/asap7/hit_scheduler/base/1_2_yosys.v"
odb = "build/hit_scheduler_A/results/asap7/hit_scheduler/base/6_final.odb"
gds = "build/hit_scheduler_A/results/asap7/hit_scheduler/base/6_final.gds"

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
lef = "build/ray_slice/abstract/ray_slice.lef"
gds = "build/ray_slice/results/asap7/ray_slice/base/6_final.gds"
lib = { slow = "build/ray_slice/abstract/ray_slice_slow.lib", fast = "build/ray_slice/abstract/ray_slice_fast.lib" }

[[macro]]
name = "batch_partition"
lef = "build/batch_partition/abstract/batch_partition.lef"
gds = "build/batch_partition/results/asap7/batch_partition/base/6_final.gds"
lib = { slow = "build/batch_partition/abstract/batch_partition_slow.lib", fast = "build/batch_partition/abstract/batch_partition_fast.lib" }
