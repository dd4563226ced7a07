# After the design repair: the port buffers get their region, the collector's new buffers join
# its fence, and the placement is legalized, so that the second design repair and the setup
# repair see the wires that the final placement will have.

source [file join [file dirname [info script]] port_buffer_region.tcl]
source [file join [file dirname [info script]] fence_hit.tcl]
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
estimate_parasitics -placement
repair_design_helper

source [file join [file dirname [info script]] .. common place_repair.tcl]
