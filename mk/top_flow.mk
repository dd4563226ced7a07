# Top-level flow targets: synth-top, then floorplan-, place-, cts-, route- and final-top-A
# (GDS), the same for B, the revision check and the sign-off runs

TOP_REVISIONS := A B
top_nothing :=
top_space := $(top_nothing) $(top_nothing)
top_comma := ,
TOP_CORES ?= 4
TOP_FLOW_DIR := flow/hit_scheduler
TOP_SYNTH := $(BUILD)/hit_scheduler_synth

# Flops map to DFFHQN, which has a scan twin. The platform sets DONT_USE_CELLS itself, so only
# the command line can add DFFHQx4. SLVT is loaded for the clock trunk alone.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

# Fill without decap, which placed after routing can break spacing to wires. The platform
# appends every other Vt's fill and decap cells to FILL_CELLS, so the command line sets it.
# Each Vt's rows need their own fillers (an LVT-only list stopped a partition's fill step).
TOP_FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# partition views other than the abstracts under build/LEVEL/abstract, for example stand-ins
TOP_VIEW_ARGS = $(if $(SLICE_VIEWS),SLICE_VIEWS=$(abspath $(SLICE_VIEWS))) \
	$(if $(BATCH_VIEWS),BATCH_VIEWS=$(abspath $(BATCH_VIEWS)))

top_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW_DIR)/revision_$(1).mk \
	WORK_HOME=$(abspath $(2)) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	FILL_CELLS='$(TOP_FILL_CELLS)' \
	$(TOP_VIEW_ARGS)

top_results = $(BUILD)/hit_scheduler_$(1)/results/asap7/hit_scheduler/base

TOP_GENERATED := $(foreach revision,$(TOP_REVISIONS),$(addprefix $(TOP_FLOW_DIR)/generated/$(revision)/,\
	floorplan.mk partitions.tcl pins.tcl pdn.tcl power_sources.toml outline.json))

TOP_CASES := tests/cases/top_revisions

.PHONY: floorplan-top-tcl synth-top check-top-revisions check-top-revisions-cases
.PHONY: $(foreach stage,floorplan place cts grt route final signoff,$(addprefix $(stage)-top-,$(TOP_REVISIONS)))

# Both revisions come from one description; the generated Tcl is committed.
floorplan-top-tcl: $(TOP_GENERATED)
$(TOP_GENERATED) &: $(TOP_FLOW_DIR)/floorplan.py flow/common/pin_sides.py rtl/hs_pkg.sv \
		rtl/ray_slice.sv rtl/batch_partition.sv
	python3 $(TOP_FLOW_DIR)/floorplan.py --print

# One synthesis serves both revisions, which share the frozen RTL.
TOP_SYNTH_ODB := $(TOP_SYNTH)/results/asap7/hit_scheduler/base/1_synth.odb
synth-top: $(TOP_SYNTH_ODB)
$(TOP_SYNTH_ODB): $(wildcard rtl/*.sv rtl/macros/*.sv) constraints/hit_scheduler_func.sdc \
		$(TOP_FLOW_DIR)/config.mk $(TOP_GENERATED)
	$(call top_orfs,A,$(TOP_SYNTH)) synth

# Each revision starts from a copy of the synthesized database. ORFS's do- targets run a
# stage without its own dependency checks, which would otherwise redo synthesis in every
# revision's folder.
$(BUILD)/hit_scheduler_%/results/asap7/hit_scheduler/base/2_floorplan.odb: $(TOP_SYNTH_ODB) $(TOP_GENERATED)
	mkdir -p $(@D)
	cp $(TOP_SYNTH_ODB) $(TOP_SYNTH_ODB:.odb=.sdc) $(@D)/
	$(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) do-floorplan

$(BUILD)/hit_scheduler_%/results/asap7/hit_scheduler/base/3_place.odb: \
		$(BUILD)/hit_scheduler_%/results/asap7/hit_scheduler/base/2_floorplan.odb \
		$(addprefix $(TOP_FLOW_DIR)/,feedthrough_buffers.tcl port_buffer_region.tcl fence_hit.tcl \
		place_repair.tcl port_buffer_size.tcl)
	$(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) do-place
	DB=$@ OUT=$(@D)/3_place.layout \
		openroad -no_init -threads $(TOP_CORES) -exit $(TOP_FLOW_DIR)/dump_layout.tcl \
		> $(BUILD)/hit_scheduler_$*/dump_layout.log

top_base = $(BUILD)/hit_scheduler_%/results/asap7/hit_scheduler/base

# Stage databases reached through the pattern rules are not intermediate files.
.SECONDARY: $(foreach revision,$(TOP_REVISIONS),$(foreach stage,2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final,\
	$(BUILD)/hit_scheduler_$(revision)/results/asap7/hit_scheduler/base/$(stage).odb)) $(TOP_SYNTH_ODB)

# Each later stage restarts from the database of the one before. The clock scripts, the
# SDC and the views are dependencies of the stage that reads them.
TOP_VIEW_LIBS = $(wildcard $(or $(SLICE_VIEWS),$(BUILD)/ray_slice/abstract)/ray_slice_*.lib \
	$(or $(BATCH_VIEWS),$(BUILD)/batch_partition/abstract)/batch_partition_*.lib)
$(top_base)/4_cts.odb: $(top_base)/3_place.odb $(addprefix $(TOP_FLOW_DIR)/,clock_trunk.tcl \
		clock_buffer.tcl balance_clock.tcl post_cts.tcl fence_hit.tcl set_rc.tcl) \
		constraints/hit_scheduler_func.sdc $(TOP_VIEW_LIBS)
	$(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) do-cts

$(top_base)/5_1_grt.odb: $(top_base)/4_cts.odb $(addprefix $(TOP_FLOW_DIR)/,grt_pre.tcl fence_hit.tcl)
	$(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) do-grt

# TOP_ROUTE_LOCK names a lock file that the two revisions' detailed routes and ECO routes
# take turns on, where both would not fit in memory beside a partition's route. An ECO whose
# route is "full" repairs outside the lock and routes under it.
top_route_lock = $(if $(TOP_ROUTE_LOCK),flock $(TOP_ROUTE_LOCK))

$(top_base)/5_route.odb: $(top_base)/5_1_grt.odb
	$(top_route_lock) $(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(top_base)/6_final.gds: $(top_base)/5_route.odb
	$(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) do-finish
	$(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) do-gds
	DB=$(@D)/6_final.odb OUT=$(@D)/6_final.layout \
		openroad -no_init -threads $(TOP_CORES) -exit $(TOP_FLOW_DIR)/dump_layout.tcl \
		> $(BUILD)/hit_scheduler_$*/dump_layout_final.log

$(addprefix floorplan-top-,$(TOP_REVISIONS)): floorplan-top-%: $(top_base)/2_floorplan.odb
$(addprefix place-top-,$(TOP_REVISIONS)): place-top-%: $(top_base)/3_place.odb
$(addprefix cts-top-,$(TOP_REVISIONS)): cts-top-%: $(top_base)/4_cts.odb
$(addprefix grt-top-,$(TOP_REVISIONS)): grt-top-%: $(top_base)/5_1_grt.odb
$(addprefix route-top-,$(TOP_REVISIONS)): route-top-%: $(top_base)/5_route.odb
$(addprefix final-top-,$(TOP_REVISIONS)): final-top-%: $(top_base)/6_final.gds

# North, south and west pins of A and B agree, east pins keep their order, and nothing of B
# lies in the strip. The cases are a small pair that must pass and a B that must fail, with
# exit status 1 (a failed rule) rather than 2 (unreadable input).
TOP_REVISION_STAGE ?= 6_final
check-top-revisions:
	python3 $(TOP_FLOW_DIR)/check_revisions.py $(call top_results,A)/$(TOP_REVISION_STAGE).layout \
		$(call top_results,B)/$(TOP_REVISION_STAGE).layout

check-top-revisions-cases:
	python3 $(TOP_FLOW_DIR)/check_revisions.py $(TOP_CASES)/A.layout $(TOP_CASES)/B.layout
	python3 $(TOP_FLOW_DIR)/check_revisions.py $(TOP_CASES)/A.layout $(TOP_CASES)/B_bad.layout; \
		status=$$?; test $$status -eq 1 || { echo "bad case gave exit status $$status, not 1"; exit 1; }

# Whole sign-off of one revision, on its final database. SLICE_VIEWS and BATCH_VIEWS, when
# given, point sign-off at the same partition views as the flow; views from another folder
# than build/LEVEL/abstract bring their GDS along.
top_view_vars = $(if $(2),-D $(3)_views=$(2) $(if $(filter $(abspath $(BUILD)/$(1)/abstract),\
	$(abspath $(2))),,-D $(3)_gds=$(2)/$(1).gds))
top_signoff_out = $(BUILD)/signoff/hit_scheduler-$(1)
# B, the late change, is held to A's final layout by a [frozen] table of its own.
top_signoff_config = signoff/$(if $(filter B,$(1)),hit_scheduler_B,hit_scheduler).toml
TOP_SIGNOFF_VARS = -D revision=$* $(call top_view_vars,ray_slice,$(SLICE_VIEWS),slice) \
	$(call top_view_vars,batch_partition,$(BATCH_VIEWS),batch)
$(addprefix signoff-top-,$(TOP_REVISIONS)): signoff-top-%: $(top_base)/6_final.gds
	mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run $(call top_signoff_config,$*) $(TOP_SIGNOFF_VARS) -j $(SIGNOFF_CORES) \
		--out $(call top_signoff_out,$*) 2>&1 | tee $(call top_signoff_out,$*).log

# Whole sign-off of a revision's ECO variant, in a folder of its own
.PHONY: $(addprefix signoff-top-eco-,$(TOP_REVISIONS))
$(addprefix signoff-top-eco-,$(TOP_REVISIONS)): signoff-top-eco-%:
	mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run $(call top_signoff_config,$*) $(TOP_SIGNOFF_VARS) -D variant=eco -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
		--out $(call top_signoff_out,$*)-eco 2>&1 | tee $(call top_signoff_out,$*)-eco.log

# ECO round on a routed revision, against the parasitics of its last sign-off run. It writes
# the eco flow variant's 6_1_fill.odb, and the flow's own final report and GDS steps follow.
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_HOLD_MARGIN ?= 10
# farthest reach (um, output net's bounding box) of a delay cell that the ECO's hold repair adds
TOP_ECO_DELAY_CELL_REACH ?= 20
# longest net (um, bounding box) that the ECO makes or changes without a repeater
TOP_ECO_MAX_NEW_WIRE ?= 100
# slew target of the ECO's driver upsizing, percent under the limit
TOP_ECO_SLEW_MARGIN ?= 10
# Gated registers earlier than the mean at the fast corner by more than this (ps) get their
# gate padded. Port registers must lie within 58.8 ps (5% of the period) of the mean; the
# bound leaves the rest for extraction.
TOP_ECO_EARLY_BOUND ?= 50
# Register clock pins further than this (um) from the buffer of their clock net get a copy of
# that buffer beside them (flow/common/eco_steps.tcl). On the new layout the leaves that broke
# the clock slew limit at TT reached registers 80 um (B) and 119 um (A) from their buffers;
# beyond 60 um lie only two reset synchronizers besides, and every other register clock pin
# within 56 um.
TOP_ECO_FAR_CLOCK ?= 60
# How the ECO's nets are routed (flow/common/eco_route.tcl): "full" takes every wire off and
# routes the ECO's placement in the flow's own global route (without its repair), detailed
# route and final stages, as the base route was; "incremental" routes the changed nets in the
# ECO's own process. Both revisions' incremental routes on the new layout stood at hundreds
# of router markers in the north strip (run record: New layout, the batch partition's ECO
# route and the tops).
TOP_ECO_ROUTE ?= full
# After a full route the threshold-voltage swap (flow/common/vt_swap.tcl) repairs on the new
# route's extracted wires, with the ECO's setup and slew margins; a swap that takes a path
# under TOP_VT_SWAP_HOLD_MARGIN (ps) at the fast corner goes back.
TOP_VT_SWAP_HOLD_MARGIN ?= 5
# The swap takes a top cell to LVT at most, except in revision A, whose cells may go on to
# SLVT (the requirements allow SLVT on up to 32% of cells; the top's own flow keeps it for the
# clock trunk). A's ECO routed against the batch partition's third round left the input path
# from cand_valid to u_cand/u_cand_gate's clock-gate enable at -14.8 ps at SS after the swap
# to LVT, every cell on it LVT already (run record: The batch partition's second and third
# ECO rounds, and the tops against them).
TOP_VT_SWAP_FASTEST_A := SL
top_vt_swap = $(call top_orfs,$(1),$(BUILD)/hit_scheduler_$(1)) FLOW_VARIANT=eco run \
	RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=5_4_vt_swap \
	VT_SWAP_DB=5_3_fillcell.odb VT_SWAP_LIST=5_4_vt_swap.txt \
	VT_SWAP_SDC=$(CURDIR)/constraints/hit_scheduler_func.sdc \
	VT_SWAP_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) VT_SWAP_HOLD_MARGIN=$(TOP_VT_SWAP_HOLD_MARGIN) \
	VT_SWAP_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) VT_SWAP_FASTEST=$(TOP_VT_SWAP_FASTEST_$(1)) && \
	$(call top_orfs,$(1),$(BUILD)/hit_scheduler_$(1)) FLOW_VARIANT=eco run \
	RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap_apply.tcl RUN_LOG_NAME_STEM=5_4_vt_swap_apply \
	VT_SWAP_DB=5_3_fillcell.odb VT_SWAP_LIST=5_4_vt_swap.txt \
	VT_SWAP_OUT=5_route.odb
.PHONY: $(addprefix eco-top-,$(TOP_REVISIONS))
$(addprefix eco-top-,$(TOP_REVISIONS)): eco-top-%:
	rm -f $(BUILD)/hit_scheduler_$*/results/asap7/hit_scheduler/eco/*
	$(if $(filter full,$(TOP_ECO_ROUTE)),,$(top_route_lock)) $(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_ROUTE=$(TOP_ECO_ROUTE) \
		ECO_SOURCE_DB=$(abspath $(call top_results,$*))/6_final.odb \
		ECO_SPEF_DIR=$(abspath $(call top_signoff_out,$*))/parasitics \
		ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
		ECO_DELAY_CELL_REACH=$(TOP_ECO_DELAY_CELL_REACH) ECO_MAX_NEW_WIRE=$(TOP_ECO_MAX_NEW_WIRE) \
		ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_EARLY_BOUND=$(TOP_ECO_EARLY_BOUND) \
		ECO_FAR_CLOCK_UM=$(TOP_ECO_FAR_CLOCK)
	$(if $(filter full,$(TOP_ECO_ROUTE)),$(top_route_lock) $(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) FLOW_VARIANT=eco \
		SKIP_INCREMENTAL_REPAIR=1 do-5_1_grt do-5_2_route do-5_3_fillcell)
	$(MAKE) --no-print-directory eco-top-finish-$*

# The ECO's stages after its route, from the routed database (5_3_fillcell.odb) on, so that
# they can be run again alone
.PHONY: $(addprefix eco-top-finish-,$(TOP_REVISIONS))
$(addprefix eco-top-finish-,$(TOP_REVISIONS)): eco-top-finish-%:
	$(if $(filter full,$(TOP_ECO_ROUTE)),test -s $(BUILD)/hit_scheduler_$*/results/asap7/hit_scheduler/eco/5_3_fillcell.odb)
	$(if $(filter full,$(TOP_ECO_ROUTE)),rm -f $(BUILD)/hit_scheduler_$*/results/asap7/hit_scheduler/eco/5_route.odb)
	$(if $(filter full,$(TOP_ECO_ROUTE)),rm -f $(BUILD)/hit_scheduler_$*/results/asap7/hit_scheduler/eco/5_4_vt_swap.txt)
	$(if $(filter full,$(TOP_ECO_ROUTE)),$(call top_vt_swap,$*))
	$(if $(filter full,$(TOP_ECO_ROUTE)),test -s $(BUILD)/hit_scheduler_$*/results/asap7/hit_scheduler/eco/5_route.odb)
	$(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) FLOW_VARIANT=eco \
		$(if $(filter full,$(TOP_ECO_ROUTE)),do-5_route.sdc do-finish,do-6_report)
	$(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) FLOW_VARIANT=eco do-gds

# The GDS of a revision's ECO variant merged again with the partitions' GDS as they now stand,
# alone: after a partition's hand-off variant changes and its pins and outline do not, the
# top's routed database stays and only its merge is new.
.PHONY: $(addprefix gds-top-eco-,$(TOP_REVISIONS))
$(addprefix gds-top-eco-,$(TOP_REVISIONS)): gds-top-eco-%:
	test -s $(BUILD)/hit_scheduler_$*/results/asap7/hit_scheduler/eco/6_final.odb
	rm -f $(addprefix $(BUILD)/hit_scheduler_$*/results/asap7/hit_scheduler/eco/,6_1_merged.gds 6_final.gds)
	$(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) FLOW_VARIANT=eco do-gds
	test -s $(BUILD)/hit_scheduler_$*/results/asap7/hit_scheduler/eco/6_final.gds

# KLayout's DEF reader, which writes the GDS, joins a path whose first or last segment is
# shorter than it can draw, and warns; A's ECO GDS then lacked the wire end that sign-off's
# LVS looked for (gds/wires). The check fails on any such warning in a revision's GDS merge
# log (the hand-off variant's unless GDS_MERGE_LOG names another), with the DEF lines at
# which the nets stand. make checks runs it; its cases are in check-cases.
.PHONY: $(addprefix gds-join-check-,$(TOP_REVISIONS)) gds-join-cases
$(addprefix gds-join-check-,$(TOP_REVISIONS)): gds-join-check-%:
	@log=$(or $(GDS_MERGE_LOG),$(BUILD)/hit_scheduler_$*/logs/asap7/hit_scheduler/eco/6_1_merge.log); \
	test -s $$log || { echo "gds-join-check-$*: no merge log $$log"; exit 1; }; \
	grep -q "GDS" $$log || { echo "gds-join-check-$*: $$log holds no GDS merge"; exit 1; }; \
	if grep "Joining path" $$log; then \
	  echo "gds-join-check-$*: the GDS writer joined route wires at the DEF lines above; the GDS may lack them"; \
	  exit 1; fi; \
	echo "gds-join-check-$*: no joined wire in $$log"
gds-join-cases:
	$(MAKE) --no-print-directory gds-join-check-A GDS_MERGE_LOG=tests/cases/gds_join/merge_good.txt
	! $(MAKE) --no-print-directory gds-join-check-A GDS_MERGE_LOG=tests/cases/gds_join/merge_joined.txt
	! $(MAKE) --no-print-directory gds-join-check-A GDS_MERGE_LOG=tests/cases/gds_join/missing.txt

# Picture of a routed revision (outlines and first metal), for the README. KLayout reads
# LEF paths from the DEF's folder, so the partitions' LEFs are given as absolute paths.
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(abspath $(wildcard $(or $(SLICE_VIEWS),$(BUILD)/ray_slice/abstract)/ray_slice.lef)) \
	$(abspath $(wildcard $(or $(BATCH_VIEWS),$(BUILD)/batch_partition/abstract)/batch_partition.lef))
.PHONY: $(addprefix picture-top-,$(TOP_REVISIONS))
$(addprefix picture-top-,$(TOP_REVISIONS)): picture-top-%: $(top_base)/6_final.gds
	klayout -zz -r scripts/layout_picture.py -rd def=$(call top_results,$*)/6_final.def \
		-rd lefs=$(subst $(top_space),$(top_comma),$(strip $(TOP_PICTURE_LEFS))) \
		-rd png=$(BUILD)/hit_scheduler_$*/top_routed_$*.png -rd width=900 -rd metals=M5,M6,M7

# B's scan stitch takes A's chain order, which A's placement writes.
$(BUILD)/hit_scheduler_B/results/asap7/hit_scheduler/base/3_place.odb: \
	$(BUILD)/hit_scheduler_A/results/asap7/hit_scheduler/base/3_place.odb

# Sign-off's own extraction of a routed revision, which its ECO reads, without the rest of
# the sign-off run. It extracts the top's own wires and reads the partitions' views only to
# link the netlist, so before the partitions' routed views exist it takes their early ones
# (the release run extracts the top while the partitions route).
.PHONY: $(addprefix parasitics-top-,$(TOP_REVISIONS))
$(addprefix parasitics-top-,$(TOP_REVISIONS)): SLICE_VIEWS ?= $(if $(wildcard $(BUILD)/ray_slice/abstract/ray_slice_slow.lib),,$(BUILD)/ray_slice/abstract_4_cts)
$(addprefix parasitics-top-,$(TOP_REVISIONS)): BATCH_VIEWS ?= $(if $(wildcard $(BUILD)/batch_partition/abstract/batch_partition_slow.lib),,$(BUILD)/batch_partition/abstract_4_cts)
$(addprefix parasitics-top-,$(TOP_REVISIONS)): parasitics-top-%:
	mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run $(call top_signoff_config,$*) $(TOP_SIGNOFF_VARS) --only parasitics \
		-j $(SIGNOFF_CORES) --out $(call top_signoff_out,$*) 2>&1 | tee $(call top_signoff_out,$*).log
	test -s $(call top_signoff_out,$*)/parasitics/SS.spef
