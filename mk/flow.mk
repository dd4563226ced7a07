# Partition flow, from synthesis to placement, and the CI placement of the slice

PARTITIONS := ray_slice batch_partition

# DFFHQx4 has no scan twin, so it is barred and flops map to DFFHQN. The list
# goes on make's command line because the platform sets DONT_USE_CELLS itself.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

PARTITION_CORES ?= 4
OPENROAD_PYTHON = openroad -python -no_init -exit -threads $(PARTITION_CORES)

# ORFS's stages run one at a time: under a parallel make (the release run's) its chain
# looked for the floorplan's SDC before the floorplan had written it.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD))/$(1) \
	NUM_CORES=$(PARTITION_CORES) \
	DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
	$(if $(RTL_OVERRIDE_$(1)),RTL_OVERRIDE='$(abspath $(RTL_OVERRIDE_$(1)))') \
	$(if $(RTL_DIR),RTL_DIR=$(abspath $(RTL_DIR)))

results = $(BUILD)/$(1)/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base
logs = $(BUILD)/$(1)/logs/asap7/$(1)/base

.PHONY: $(addprefix synth-,$(PARTITIONS)) $(addprefix floorplan-,$(PARTITIONS)) $(addprefix place-,$(PARTITIONS))

$(addprefix synth-,$(PARTITIONS)): synth-%:
	$(call orfs,$*) synth
	set -o pipefail; python3 scripts/vt_mix.py $(call results,$*)/1_2_yosys.v | tee $(call reports,$*)/vt_mix.txt

$(addprefix floorplan-,$(PARTITIONS)): floorplan-%: synth-%
	$(call orfs,$*) floorplan
	set -o pipefail; $(OPENROAD_PYTHON) scripts/floorplan_check.py --level $* --stage floorplan \
		--odb $(call results,$*)/2_floorplan.odb | tee $(call reports,$*)/floorplan_check.txt

$(addprefix place-,$(PARTITIONS)): place-%: floorplan-%
	$(call orfs,$*) place
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_place_report \
		REPORT_DATABASE=3_place.odb REPORT_SDC=3_place.sdc
	set -o pipefail; $(OPENROAD_PYTHON) scripts/floorplan_check.py --level $* --stage place \
		--odb $(call results,$*)/3_place.odb | tee $(call reports,$*)/place_check.txt
	set -o pipefail; $(OPENROAD_PYTHON) scripts/vt_mix.py $(call results,$*)/3_place.odb \
		| tee $(call reports,$*)/vt_mix_place.txt

# Clock tree, routing and GDS. ORFS restarts each from the saved database of
# the stage before, so a change reruns only the stages after it.
.PHONY: $(addprefix cts-,$(PARTITIONS)) $(addprefix route-,$(PARTITIONS)) $(addprefix final-,$(PARTITIONS))

# Timing of a saved stage at each corner, written again only after the stage
stage_report = test $(call reports,$(1))/$(5) -nt $(call results,$(1))/$(2) || \
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/stage_report.tcl RUN_LOG_NAME_STEM=$(basename $(5)) \
		REPORT_DATABASE=$(2) REPORT_SDC=$(3) REPORT_PARASITICS=$(4) REPORT_NAME=$(5)

# The tree needs the placement before it: from a clean build, ORFS's own chain stops at the
# floorplan's SDC, which no rule of its makes.
$(addprefix cts-,$(PARTITIONS)): cts-%: place-%
	$(call orfs,$*) cts
	$(call stage_report,$*,4_cts.odb,4_cts.sdc,placement,4_cts_timing.rpt)

# ROUTE_LOCK names a lock file that detailed routes take turns on, where two would not fit in
# memory side by side.
route_lock = $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK))

$(addprefix route-,$(PARTITIONS)): route-%: cts-%
	$(call orfs,$*) grt
	$(route_lock) $(call orfs,$*) route

# The slice's detailed route runs on eight threads.
route-ray_slice: PARTITION_CORES = 8

$(addprefix final-,$(PARTITIONS)): final-%: route-%
	$(call orfs,$*) finish
	set -o pipefail; $(OPENROAD_PYTHON) scripts/floorplan_check.py --level $* --stage final \
		--odb $(call results,$*)/6_final.odb | tee $(call reports,$*)/final_check.txt
	set -o pipefail; $(OPENROAD_PYTHON) scripts/vt_mix.py $(call results,$*)/6_final.odb \
		| tee $(call reports,$*)/vt_mix_final.txt

# generated floorplans
$(PARTITIONS:%=flow/%/floorplan.tcl): flow/%/floorplan.tcl: flow/%/floorplan.py flow/common/pin_sides.py \
		flow/common/pins.tcl flow/common/macros.tcl
	python3 $< --out $@

floorplan-ray_slice: flow/ray_slice/floorplan.tcl
floorplan-batch_partition: flow/batch_partition/floorplan.tcl

# CI: the slice through placement in its own build folder, failing on a name in
# the constraints that matches nothing, an unconstrained endpoint, an illegal
# macro or an unconnected supply. Placement here skips timing-driven and
# routability-driven modes, setup repair and the metric reports, which judge
# quality, not legality.
CI_EXTRA_SDC ?=
ci_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/ray_slice/config.mk \
	WORK_HOME=$(abspath $(BUILD))/ci/ray_slice \
	NUM_CORES=$(PARTITION_CORES) \
	DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
	GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 POST_RESIZE_TCL= SKIP_REPORT_METRICS=1 \
	$(if $(RTL_DIR),RTL_DIR=$(abspath $(RTL_DIR)))

.PHONY: ci-place-slice
ci-place-slice: flow/ray_slice/floorplan.tcl
	$(ci_orfs) synth
	$(ci_orfs) floorplan
	$(ci_orfs) place
	$(ci_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
		CI_DATABASE=3_place.odb \
		CI_SDC_FILES="$(CURDIR)/constraints/ray_slice_func.sdc $(addprefix $(CURDIR)/,$(CI_EXTRA_SDC))"

# Timing ECO on the routed database, written to a flow variant of its own and
# finished there by the flow's final report and GDS steps
ECO_VARIANT ?= eco
ECO_REROUTE_NETS ?=
# Router stops on a pin without access that the ECO's route takes before it routes every
# net from the guides (flow/common/eco_route.tcl). In the batch partition the same pin
# stopped the heavy ECO's router in its third pass after every retry, 20 minutes each; the
# light ECO retries, and with ECO_ROUTE_FALLBACK=0 stops instead of routing every net.
ECO_PIN_RETRIES_ray_slice := 5
ECO_PIN_RETRIES_batch_partition := 3
# Setup margin (ps) of the slice's ECO repair. Repaired to +3.0 ps at SS on the routed
# parasitics with no margin, u_cand_queue.read_ptr[2] to u_admission.held_busy[1] read
# -12.0 ps once the ECO's nets were routed again and extracted.
ECO_SETUP_MARGIN_ray_slice := 20
# How the ECO's nets are routed (flow/common/eco_route.tcl). The slice's incremental route
# ends clean. The batch partition's ECO at the flow's own margins (setup 60 ps, slew 20%)
# changed 2,322 nets (769 buffers for slew alone), and neither its incremental route nor its
# route of every net ended clean (run records: New layout, the batch partition's ECO route
# and the tops; Reset edges at the ports, and ECO routes from a fresh global route). Its ECO
# is now a light one, routed incrementally: the route's supply markers go with the via stacks
# under them, the registers behind the route repair's clock wire buffers move to a leaf of
# their tree, drivers of pins over the slew limit take their SLVT twins before repair_design
# (margins of 5%), and setup is repaired to 15 ps by threshold-voltage swaps and sizing
# first (flow/common/eco_steps.tcl; run record: Far register clock pins at the top, and a
# light ECO on the batch partition). Routed incrementally on the base route, it stopped in its
# first pass on DRT-1231 at a register pin whose access point lies 9 nm from x = 119.700 um,
# likely a router worker's edge, and its passes read 17,577 and 7,718 markers, shorts with
# the base route's fixed wires for the most part. Its nets are therefore routed as the base
# route was: every net from a fresh global route, in the flow's own stages.
ECO_ROUTE_ray_slice := incremental
ECO_ROUTE_batch_partition := full
ECO_SETUP_MARGIN_batch_partition := 15
ECO_FLAGS_batch_partition := ECO_SUPPLY_MARKER_STACKS=1 ECO_CLOCK_REHOOK=1 ECO_VT_SLEW=1 ECO_ACCESS=keep \
	ECO_ROUTE_FALLBACK=0 ECO_ROUTE_MEMORY_GB=28 ECO_NEW_CELL_PADDING=1 \
	SLEW_MARGIN=5 CAP_MARGIN=5 SETUP_MOVE_SEQUENCE=vt_swap,sizeup,swap,buffer
# A second round (flow variant eco2) repairs on the first round's own route: its source is
# the eco variant, and it takes its own steps, margins and route. After the first round's
# route from a fresh global route, 129 pins on 54 long nets stood over the slew limit (weak
# drivers: x1 registers, BUFx2 port buffers, AND4x1), six input paths missed hold at FF by up
# to 11.6 ps in sign-off (3.3 ps in the flow's own report), and sign-off's rule check found
# one corner spacing on M3 (net421 beside a wire of u_gather) that the router's did not. At
# the flow's own slew margin and 15 ps of hold the repair took 302 slew and 2,078 hold buffers
# (4,863 nets to route), a heavier change than the first round's; it was stopped at its
# global route. The second round repairs those misses alone: slew to 5% under the limit, hold
# to 3 ps, input hold against the fast corner's own mean clock arrival as sign-off judges it
# (ECO_PORT_HOLD_FAST_MEAN, flow/common/eco_steps.tcl), net421 routed again, and routes only
# the nets that it changes, in the ECO's own process, with the routed database's access
# points kept and no retry on a pin without access.
ECO_SOURCE_VARIANT_eco2 := eco
ECO_ROUTE_batch_partition_eco2 := incremental
ECO_FLAGS_batch_partition_eco2 := ECO_VT_SLEW=1 ECO_CLOCK_REHOOK=1 ECO_NEW_CELL_PADDING=1 ECO_ACCESS=keep \
	ECO_ROUTE_FALLBACK=0 ECO_ROUTE_MEMORY_GB=28 SLEW_MARGIN=5 CAP_MARGIN=5 HOLD_SLACK_MARGIN=3 \
	ECO_PORT_HOLD_FAST_MEAN=1 SETUP_MOVE_SEQUENCE=vt_swap,sizeup,swap,buffer
ECO_PIN_RETRIES_batch_partition_eco2 := 0
ECO_REROUTE_NETS_batch_partition_eco2 := net421
# A third round (eco3) on the second's route: that route ended at 0 markers, with setup
# +19.3 ps and hold +3.2 ps in the flow, but 14 pins on four nets over the slew limit at SS
# (up to 423 ps), nets that the round had not changed and that its route had taken longer
# ways. Those nets, and any other with a pin over the limit less 5%, are repaired alone to a
# margin of 25% (ECO_SLEW_FOCUS_MARGIN, flow/common/eco_steps.tcl), so that the few nets
# changed leave the route little to move. Its scan-port step (eco.tcl) buffers four scan
# inputs whose first load is a hold delay cell (HB4xp67) that the second round put there.
ECO_SOURCE_VARIANT_eco3 := eco2
ECO_ROUTE_batch_partition_eco3 := incremental
ECO_FLAGS_batch_partition_eco3 := ECO_VT_SLEW=1 ECO_NEW_CELL_PADDING=1 ECO_ACCESS=keep \
	ECO_ROUTE_FALLBACK=0 ECO_ROUTE_MEMORY_GB=28 SLEW_MARGIN=5 CAP_MARGIN=5 ECO_SLEW_FOCUS_MARGIN=25 \
	HOLD_SLACK_MARGIN=3 ECO_PORT_HOLD_FAST_MEAN=1 SETUP_MOVE_SEQUENCE=vt_swap,sizeup,swap,buffer
ECO_PIN_RETRIES_batch_partition_eco3 := 0
# The batch partition's ECO rounds were routed on eleven threads; the count is pinned here,
# over any given on the command line, so that a rebuild repeats their routes.
eco-batch_partition eco-finish-batch_partition: override PARTITION_CORES := 11
eco_source = $(BUILD)/$(1)/results/asap7/$(1)/$(or $(ECO_SOURCE_VARIANT_$(ECO_VARIANT)),base)
eco_flags = $(or $(ECO_FLAGS_$(1)_$(ECO_VARIANT)),$(ECO_FLAGS_$(1)))
eco_route = $(or $(ECO_ROUTE_$(1)_$(ECO_VARIANT)),$(ECO_ROUTE_$(1)))
eco_full = $(filter full,$(call eco_route,$(1)))
eco_dir = $(BUILD)/$(1)/results/asap7/$(1)/$(ECO_VARIANT)
# The source route's marker report: the flow's route stage writes 5_route_drc.rpt, an
# incremental ECO route 6_eco_drc.rpt.
eco_source_variant = $(or $(ECO_SOURCE_VARIANT_$(ECO_VARIANT)),base)
eco_source_markers = $(if $(filter incremental,$(if $(filter-out base,$(eco_source_variant)),$(or $(ECO_ROUTE_$(1)_$(eco_source_variant)),$(ECO_ROUTE_$(1))))),6_eco_drc.rpt,5_route_drc.rpt)
# After a full route the threshold-voltage swap (flow/common/vt_swap.tcl) repairs on the new
# route's extracted wires: setup to 10 ps, slew to 10% under the limit; a swap that takes a
# path under 5 ps of hold at the fast corner goes back. ECO_VT_SWAP_<level> = 1 runs it after an
# incremental route too, on the ECO's routed database (kept as 6_1_eco.odb); ECO_VT_FASTEST
# lets it go on from LVT to SLVT. The batch partition's ECO repairs on the estimates of the
# nets that it changes, which read better than their routed wires.
ECO_VT_SWAP_batch_partition := 1
ECO_VT_FASTEST_batch_partition := SL
eco_vt_swap = $(call orfs,$(1)) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap.tcl \
	RUN_LOG_NAME_STEM=5_4_vt_swap VT_SWAP_DB=$(2) VT_SWAP_LIST=5_4_vt_swap.txt \
	VT_SWAP_SDC=$(CURDIR)/constraints/$(1)_func.sdc VT_SWAP_SETUP_MARGIN=10 VT_SWAP_HOLD_MARGIN=5 \
	VT_SWAP_SLEW_MARGIN=10 VT_SWAP_FASTEST=$(or $(ECO_VT_FASTEST_$(1)),L) && \
	$(call orfs,$(1)) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_swap_apply.tcl \
	RUN_LOG_NAME_STEM=5_4_vt_swap_apply VT_SWAP_DB=$(2) VT_SWAP_LIST=5_4_vt_swap.txt \
	VT_SWAP_OUT=$(3)
.PHONY: $(addprefix eco-,$(PARTITIONS)) $(addprefix eco-finish-,$(PARTITIONS))
$(addprefix eco-,$(PARTITIONS)): eco-%:
	mkdir -p $(call eco_dir,$*)
	rm -f $(call eco_dir,$*)/*
	$(route_lock) $(call orfs,$*) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl \
		RUN_LOG_NAME_STEM=6_eco ECO_SOURCE=$(abspath $(call eco_source,$*)) ECO_SOURCE_MARKERS=$(call eco_source_markers,$*) ECO_REROUTE_NETS='$(or $(ECO_REROUTE_NETS),$(ECO_REROUTE_NETS_$*_$(ECO_VARIANT)))' \
		ECO_ROUTE=$(call eco_route,$*) ECO_PIN_RETRIES=$(or $(ECO_PIN_RETRIES_$*_$(ECO_VARIANT)),$(ECO_PIN_RETRIES_$*)) \
		$(if $(ECO_SETUP_MARGIN_$*),SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN_$*)) $(call eco_flags,$*)
	$(if $(call eco_full,$*),$(route_lock) $(call orfs,$*) FLOW_VARIANT=$(ECO_VARIANT) \
		SKIP_INCREMENTAL_REPAIR=1 do-5_1_grt do-5_2_route do-5_3_fillcell)
	$(MAKE) --no-print-directory eco-finish-$* ECO_VARIANT=$(ECO_VARIANT)

# The ECO's stages after its route, so that they can be run again alone
$(addprefix eco-finish-,$(PARTITIONS)): eco-finish-%:
	$(if $(call eco_full,$*),test -s $(call eco_dir,$*)/5_3_fillcell.odb)
	$(if $(call eco_full,$*),rm -f $(addprefix $(call eco_dir,$*)/,5_route.odb 5_4_vt_swap.txt))
	$(if $(call eco_full,$*),$(call eco_vt_swap,$*,5_3_fillcell.odb,5_route.odb))
	$(if $(call eco_full,$*),test -s $(call eco_dir,$*)/5_route.odb)
	$(if $(call eco_full,$*),,$(if $(ECO_VT_SWAP_$*),test -s $(call eco_dir,$*)/6_1_eco.odb || \
		mv $(call eco_dir,$*)/6_1_fill.odb $(call eco_dir,$*)/6_1_eco.odb))
	$(if $(call eco_full,$*),,$(if $(ECO_VT_SWAP_$*),rm -f $(addprefix $(call eco_dir,$*)/,6_1_fill.odb 5_4_vt_swap.txt)))
	$(if $(call eco_full,$*),,$(if $(ECO_VT_SWAP_$*),$(call eco_vt_swap,$*,6_1_eco.odb,6_1_fill.odb)))
	test -s $(call eco_dir,$*)/$(if $(call eco_full,$*),5_route.odb,6_1_fill.odb)
	$(call orfs,$*) FLOW_VARIANT=$(ECO_VARIANT) $(if $(call eco_full,$*),do-5_route.sdc do-finish,do-6_report)
	$(call orfs,$*) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# The variant that each partition hands to the top, and the ECO variants that lead to it
# from the base route, in order. The slice's routed database missed hold at FF on two scan-in
# paths, which its ECO repairs and routes again. The batch partition's base route leaves three
# markers, one a VDD short, and takes 98 ps of setup in detours; its ECO runs in three rounds:
# the light ECO routed from a fresh global route (eco), a repair of that route's slew and
# input hold routed incrementally (eco2), and a repair of the nets that the second route took
# over the slew limit (eco3; run record: The batch partition's ECO rounds, handed off). The
# top reads the hand-off variant's GDS (flow/hit_scheduler/config.mk,
# signoff/hit_scheduler.toml).
HANDOFF_VARIANT_ray_slice := eco
HANDOFF_VARIANT_batch_partition := eco3
ECO_CHAIN_ray_slice := eco
ECO_CHAIN_batch_partition := eco eco2 eco3
handoff_results = $(BUILD)/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT_$(1))

.PHONY: $(addprefix handoff-,$(PARTITIONS))
$(addprefix handoff-,$(PARTITIONS)): handoff-%: final-%
	$(if $(filter-out base,$(HANDOFF_VARIANT_$*)),test "$(lastword $(ECO_CHAIN_$*))" = "$(HANDOFF_VARIANT_$*)")
	$(foreach v,$(if $(filter-out base,$(HANDOFF_VARIANT_$*)),$(ECO_CHAIN_$*)),$(MAKE) --no-print-directory eco-$* ECO_VARIANT=$(v) && ) true
	test -s $(call handoff_results,$*)/6_final.gds

# Whole sign-off of a routed partition, both modes and every corner, on its
# hand-off variant. SIGNOFF_VARIANT names another, judged in a folder of its own.
SIGNOFF_CORES ?= 8
SIGNOFF_VARIANT ?=
# more of signoff's own options, such as --record
SIGNOFF_FLAGS ?=
signoff_variant = $(or $(SIGNOFF_VARIANT),$(HANDOFF_VARIANT_$(1)))
signoff_out = $(BUILD)/signoff/$(1)$(if $(filter-out $(HANDOFF_VARIANT_$(1)),$(call signoff_variant,$(1))),-$(SIGNOFF_VARIANT))
.PHONY: $(addprefix signoff-,$(PARTITIONS))
$(addprefix signoff-,$(PARTITIONS)): signoff-%:
	signoff run signoff/$*.toml -D variant=$(call signoff_variant,$*) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
		--out $(call signoff_out,$*)

# A probe of the detailed route: the first PROBE_ITERATIONS iterations on the saved global
# route, in a flow variant of its own, and where their markers lie (scripts/drc_markers.py).
# It judges a floorplan or placement change when the whole route would take hours.
PROBE_ITERATIONS ?= 1
.PHONY: $(addprefix route-probe-,$(PARTITIONS))
$(addprefix route-probe-,$(PARTITIONS)): route-probe-%:
	test -s $(call results,$*)/5_1_grt.odb
	mkdir -p $(BUILD)/$*/results/asap7/$*/drt_probe
	cp $(call results,$*)/5_1_grt.odb $(call results,$*)/5_1_grt.sdc $(BUILD)/$*/results/asap7/$*/drt_probe/
	$(call orfs,$*) FLOW_VARIANT=drt_probe DETAILED_ROUTE_END_ITERATION=$(PROBE_ITERATIONS) \
		SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route
	set -o pipefail; $(OPENROAD_PYTHON) scripts/drc_markers.py \
		$(BUILD)/$*/reports/asap7/$*/drt_probe/5_route_drc.rpt \
		--odb $(BUILD)/$*/results/asap7/$*/drt_probe/5_2_route.odb \
		| tee $(BUILD)/$*/reports/asap7/$*/drt_probe/markers.txt

# Picture of a routed partition's hand-off variant, wires of M4 to M6 drawn, for the README
# and the run records (scripts/layout_picture.py). PICTURE_VARIANT names another variant.
PICTURE_VARIANT ?=
partition_picture_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
.PHONY: $(addprefix picture-,$(PARTITIONS))
$(addprefix picture-,$(PARTITIONS)): picture-%:
	test -s $(BUILD)/$*/results/asap7/$*/$(or $(PICTURE_VARIANT),$(HANDOFF_VARIANT_$*))/6_final.def
	klayout -zz -r scripts/layout_picture.py \
		-rd def=$(BUILD)/$*/results/asap7/$*/$(or $(PICTURE_VARIANT),$(HANDOFF_VARIANT_$*))/6_final.def \
		-rd lefs=$(subst $(top_space),$(top_comma),$(strip $(partition_picture_lefs))) \
		-rd png=$(BUILD)/$*/$*_routed.png -rd width=900 -rd metals=M4,M5,M6
