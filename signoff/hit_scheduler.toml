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
batch_gds = "build/batch_partition/results/asap7/batch_partition/eco3/6_final.gds"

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

# Inputs that the design does not read (Hit shader scheduler: interface, Registers). Every
# access is a 32-bit word at ahb_haddr[11:2] whatever ahb_hsize says, and SEQ is taken like
# NONSEQ, so the other address bits, HSIZE and HTRANS[0] are not decoded (top_ahb.sv collects
# them in unused_ahb).
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]",
  "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
  "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
  "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]",
  "ahb_htrans[0]"
]
reason = "word accesses in a 4 KB window: address bits 31 to 12 and 1 to 0, HSIZE and HTRANS[0] are not decoded (Hit shader scheduler: interface, Registers)"

# The widest writable field is FLUSH_CYCLES, bits 11:0; ERROR takes bits 3:0. Write data
# bits 31 to 12 reach no register (top_regs.sv collects them in unused_wdata).
[[allow]]
what = "unread_input"
names = [
  "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
  "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "no register has a writable bit above 11 (Hit shader scheduler: interface, Registers)"

# Crossings (Hit shader scheduler: specification, Clocks, modes and resets). The register
# access handshake (cdc_handshake.sv) carries a request bit from the fabric clock to the
# core clock and an acknowledge back, each through a two-stage synchronizer; the core's reset
# state enters the fabric clock through a third.
[[crossing]]
scheme = "synchroniser"
from = ["u_access_cdc.req", "u_access_cdc.ack", "u_reset.core_busy"]
reason = "handshake request and acknowledge, and the core reset state, each into its two-stage synchronizer (sync_2ff.sv)"

# The request word is loaded in the fabric domain before the request rises and stays until
# the acknowledge comes back; the core takes it only when the synchronized request is seen
# (req_seen && !ack && !dst_valid && dst_enable).
[[crossing]]
scheme = "qualified"
from = ["u_access_cdc.req_hold"]
reason = "request word, held from before the request rises until the acknowledge; taken on the synchronized request"

# The response word is loaded in the core domain with the acknowledge's rise and stays until
# the next request; the fabric takes it into ahb_hrdata only when the synchronized
# acknowledge completes the access (started && !core_busy && access_done).
[[crossing]]
scheme = "qualified"
from = ["u_access_cdc.src_rsp_data"]
reason = "response word, held from the acknowledge's rise until the next request; taken on the synchronized acknowledge"

# Both resets are asynchronous inputs and enter only through their reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "asynchronous resets, each into its two-stage reset synchronizer (reset_sync.sv)"

# Each slice's status_error[3] (illegal result action) is a constant 0: only the batch
# partition reports that error, and the slice ties the bit low (slice_rmw.sv).
[[crossing]]
scheme = "static"
from = ["u_slice*.status_error[3]"]
reason = "tied low inside each slice; the illegal-result error comes from the batch partition alone"

# In functional mode scan_en is 0, so no flop takes its scan input, and the functional
# constraints drop the setup check from scan_in (the shift mode times it).
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
reason = "scan inputs: in functional mode scan_en = 0 and no flop takes its scan input; shift mode times them against their clocks"
