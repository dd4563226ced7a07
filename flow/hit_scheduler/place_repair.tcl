# After the design repair: the port buffers get their region and their sizes, the collector's
# new buffers join its fence, and the placement is legalized, so that the second design repair
# and the setup repair see the wires that the final placement will have.

source [file join [file dirname [info script]] port_buffer_region.tcl]
# Port buffers sized to their partition pins' loads before the repair, which leaves them alone;
# the legalization below finds the larger ones room in their region.
source [file join [file dirname [info script]] port_buffer_size.tcl]
set port_buffers [size_port_buffers]
source [file join [file dirname [info script]] fence_hit.tcl]
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
repair_design_helper

source [file join [file dirname [info script]] .. common place_repair.tcl]
