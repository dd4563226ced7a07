# hit_scheduler top level, ORFS settings shared by revisions A and B

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/hit_scheduler
GENERATED := $(TOP_FLOW)/generated/$(REVISION)

export DESIGN_NAME = hit_scheduler
export DESIGN_NICKNAME = hit_scheduler
export PLATFORM = asap7

# partition abstracts: LEF, and Liberty written one corner a session
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/ray_slice/abstract
BATCH_VIEWS ?= $(PROJECT_ROOT)/build/batch_partition/abstract
PARTITION_LEFS = $(SLICE_VIEWS)/ray_slice.lef $(BATCH_VIEWS)/batch_partition.lef
PARTITION_SLOW_LIBS = $(SLICE_VIEWS)/ray_slice_slow.lib $(BATCH_VIEWS)/batch_partition_slow.lib
PARTITION_FAST_LIBS = $(SLICE_VIEWS)/ray_slice_fast.lib $(BATCH_VIEWS)/batch_partition_fast.lib
export ADDITIONAL_LEFS = $(PARTITION_LEFS)
export ADDITIONAL_LIBS = $(PARTITION_SLOW_LIBS)
# the clock balance after the tree reads the views' own insertion delay
export SLICE_VIEWS BATCH_VIEWS

# synthesis: the partitions are black boxes through their Liberty cells. Their RTL is read
# all the same, since the frontend checks every body below the top, and so are the SRAM
# models, as black boxes.
export VERILOG_FILES := $(shell python3 $(PROJECT_ROOT)/flow/common/rtl_files.py hit_scheduler) \
	$(wildcard $(PROJECT_ROOT)/rtl/macros/*.sv)
export SYNTH_BLACKBOXES = fakeregfile_128x64 fakeram_256x64
# Cells keep their module's name, so the floorplan can fence the hit collector.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/hit_scheduler_func.sdc
# The flow unsets SDC_FILE before the tree, which reads the SDC again.
export TOP_SDC_FILE := $(PROJECT_ROOT)/constraints/hit_scheduler_func.sdc
export CORNER = WC
# SLVT is loaded for the clock trunk's own buffers, which clock_trunk.tcl places by name. The
# command line bars SLVT from synthesis and repair, so the top's logic stays LVT and RVT.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The functional SDC holds scan_en at 0. The flow leaves it free, so that repair also sees
# the shift paths (hit_scheduler_func.sdc reads this variable).
export HIT_SCHEDULER_FLOW = 1

# timing corners for repair, partitions by their slow and fast views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIBS)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/set_rc.tcl
# Slew and capacitance repair aims 20% and 10% under the limits, because 205 pins of A's
# third build went over the slew limit at SS after extraction. Hold keeps 15 ps. At 40 ps,
# to cover the -22.9 ps that extraction showed on clock-tap crossings, the tree's repair
# added about 17,000 hold buffers in each revision, and A's global route overflowed in the
# channel at the batch partition's northeast corner. The ECO on the routed database takes
# those few crossings.
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# floorplan: outline, pins and partitions from floorplan.py
include $(GENERATED)/floorplan.mk
export FOOTPRINT_TCL = $(GENERATED)/pins.tcl
export MACRO_PLACEMENT_TCL = $(GENERATED)/partitions.tcl
export PDN_TCL = $(GENERATED)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/check_power_sources.tcl
export POWER_SOURCES = $(GENERATED)/power_sources.toml

# scan: the partitions' swap at the floorplan; the top's own stitch once the cells have
# places, since the partitions' chains are already wired to their ports
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.60

# Every disp_ and res_ port joins a pin of the batch partition straight above it, in the same
# order and pitch. Each gets one buffer in the rows under the partition, straight under its
# pin and fixed there, and the buffer and both of its nets are held from the flow's port
# buffering and from repair. Buffers that the placer crowded into those rows overflowed
# global routing.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/feedthrough_buffers.tcl

# The routability mode's congestion estimate counts the partitions, which block M2 to M6,
# as overflowed tiles, and its inflate-and-revert rounds then kept the overflow from
# converging. Routing is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Setup repair with ideal clocks after the design repair, on a legal placement. New buffers
# join no group, so the hit collector's own join its fence before each legalization.
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/fence_hit.tcl

# Repair puts buffers over the partitions, up to 71 um from a legal row (displacement in um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {110 110}
# The same for the hooks of later stages, where the flow no longer passes it on.
export TOP_DETAIL_PLACEMENT_ARGS := $(DETAIL_PLACEMENT_ARGS)

# clock tree: the core clock's trunk and partition branches are placed by the project's own
# script, and the tree builder grows only the top's register trees below them. Timing is
# repaired after the SDC is read again with the tree built.
export TOP_FLOW_DIR := $(TOP_FLOW)
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# routing: signals to M7, M8 and M9 carry only the power mesh. Clock nets keep to M5 to M7,
# where the wire is about half as resistive as on M2 to M4 (grt_pre.tcl).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl

# Global routing keeps its result when overflow is left, so that the detailed router shows
# where the overflow lands. The overflow is read from the stage's log.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 \
	-allow_congestion -verbose

# GDS: the partitions' own layouts are merged, from their final results beside the views
# under build/LEVEL/abstract, else from the views' folder. A partition whose GDS does not
# exist (a stand-in view) is left empty, and sign-off's layout checks then fail on it.
# The views under build/LEVEL/abstract come from the partition's hand-off variant (the slice's
# ECO, the batch partition's third ECO round), and so does its GDS.
partition_gds = $(if $(filter $(PROJECT_ROOT)/build/$(1)/abstract,$(abspath $(2))),\
	$(PROJECT_ROOT)/build/$(1)/results/asap7/$(1)/$(3)/6_final.gds,$(2)/$(1).gds)
SLICE_GDS ?= $(call partition_gds,ray_slice,$(SLICE_VIEWS),eco)
BATCH_GDS ?= $(call partition_gds,batch_partition,$(BATCH_VIEWS),eco3)
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS) $(BATCH_GDS))
top_nothing :=
top_space := $(top_nothing) $(top_nothing)
export GDS_ALLOW_EMPTY = $(subst $(top_space),|,$(strip $(if $(wildcard $(SLICE_GDS)),,ray_slice) \
	$(if $(wildcard $(BATCH_GDS)),,batch_partition) fake.*))
