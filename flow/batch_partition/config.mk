# Batch partition

export DESIGN_NAME = batch_partition
export DESIGN_NICKNAME = batch_partition

include $(dir $(DESIGN_CONFIG))../common/partition.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/batch_partition_func.sdc

# Outline from the partition's own floorplan (floorplan.py): as wide as the
# slice row and as tall as the cut demand of the data-flow placement needs.
export DIE_AREA := $(shell python3 $(PROJECT_ROOT)/flow/batch_partition/floorplan.py die)
export CORE_AREA := $(shell python3 $(PROJECT_ROOT)/flow/batch_partition/floorplan.py core)

# Global placement by wirelength. Timing-driven placement of the same netlist
# and floorplan spread the links across the partition and left 2,661 nets over
# slew and 3,216 failing endpoints before repair, against 1,214 and 457.
export GPL_TIMING_DRIVEN = 0

# Without cell inflation. The routability mode inflated cells in its congested
# bins and packed the west end of the partition to 85 to 94%, so the tree's
# legalization failed there (DPL-0036), and placement closed at -209.9 ps.
# Without it the same netlist placed evenly (at most 64% in any 10 um strip)
# and closed at -18.5 ps.
export GPL_ROUTABILITY_DRIVEN = 0

# Placement density for the logic outside the queue fences, which holds about
# 40% of those rows at global placement. At 0.58 the placer left the east
# 60 um under a quarter full. Near the utilization it diverges: at 0.53 with
# 49% outside the fences, the overflow went from 0.15 back to 0.22 in its last
# iterations and the wirelength grew by half.
export PLACE_DENSITY = 0.48

# Each shader type's queue in a fence of its own for global placement
# (queue_fences.tcl), removed after it (place_post.tcl)
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/batch_partition/queue_fences.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/batch_partition/place_post.tcl

# Port buffers beside their pins before repair (port_buffers.tcl)
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/batch_partition/port_buffers.tcl

# Gated clock nets lose the tree's double spacing before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/batch_partition/grt_pre.tcl

# Global route keeps less reserve on M4 and M6, which carry no pin access here.
# The overflow on the 60.48 um outline was horizontal (fastroute.tcl).
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/batch_partition/fastroute.tcl

# Clock gates are upsized before the tree (cts_pre.tcl). The tree clocks each
# gate early by its own subtree's delay, and the result rows' gate enables,
# which come from the res_ ports, missed setup by 11.4 ps with ICGx1.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/batch_partition/cts_pre.tcl

# The router's marker report after every iteration, not every fifth, so that a
# route that stalls can be judged by where its markers lie (scripts/drc_markers.py).
# The route ends after 40 iterations, not the flow's 64. In the rebuild from an empty
# build folder (run record "Rebuild from an empty build folder") its markers fell to 3 by
# the 30th iteration and to 2 by the 40th (2 h 48 min in), then stood at 2 (M3 spacing to
# the VSS via stacks of the rails) for 12 more iterations and 75 minutes, with passes
# that rip up every net. What is left at 40 is reported by the sign-off's drc. The flow
# sets its own default of 64 for the variable, so the limit is set here, not as a fallback.
export DETAILED_ROUTE_END_ITERATION = 40
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1

# Repair after the tree and after global routing aims above the limits by the
# gap that the base flow's routed result showed against its global route
# (6_final_corners.rpt against 5_grt_timing.rpt of the fourth route): setup at
# SS went from +0.4 to -81.2 ps, and 1,798 pins went over the slew limit at SS.
# The setup margin is in ps, the slew and capacitance margins in percent of the
# limit. Hold keeps the partitions' 8 ps: at 20 ps the tree's hold repair found
# 17,359 endpoints, nearly every scan link, against 4,782, and the routed misses
# at FF were 5 input paths of -4.2 ps at worst, which the ECO takes.
export SETUP_SLACK_MARGIN = 60
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Wire between clock buffers bounded after the tree (cts_post.tcl). In the
# base flow 84 leaf nets ran 60 um or more from their buffer to a sink, and the
# gated queue entries among them reached 141.7 ps of clock slew.
export CTS_CLOCK_WIRE_MAX = 60
