# Top-level flow targets: synth-top, floorplan-top-A, place-top-A, the same for B, and the
# revision check

TOP_REVISIONS := A B
TOP_CORES ?= 4
TOP_FLOW_DIR := flow/hit_scheduler
TOP_SYNTH := $(BUILD)/hit_scheduler_synth

# Flops map to DFFHQN, which has a scan twin. The platform sets DONT_USE_CELLS itself, so only
# the command line can add DFFHQx4.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# partition views other than the abstracts under build/LEVEL/abstract, for example stand-ins
TOP_VIEW_ARGS = $(if $(SLICE_VIEWS),SLICE_VIEWS=$(abspath $(SLICE_VIEWS))) \
	$(if $(BATCH_VIEWS),BATCH_VIEWS=$(abspath $(BATCH_VIEWS)))

top_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW_DIR)/revision_$(1).mk \
	WORK_HOME=$(abspath $(2)) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	$(TOP_VIEW_ARGS)

top_results = $(BUILD)/hit_scheduler_$(1)/results/asap7/hit_scheduler/base

TOP_GENERATED := $(foreach revision,$(TOP_REVISIONS),$(addprefix $(TOP_FLOW_DIR)/generated/$(revision)/,\
	floorplan.mk partitions.tcl pins.tcl pdn.tcl power_sources.toml outline.json))

TOP_CASES := tests/cases/top_revisions

.PHONY: floorplan-top-tcl synth-top check-top-revisions check-top-revisions-cases
.PHONY: $(addprefix floorplan-top-,$(TOP_REVISIONS)) $(addprefix place-top-,$(TOP_REVISIONS))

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
		$(BUILD)/hit_scheduler_%/results/asap7/hit_scheduler/base/2_floorplan.odb
	$(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) do-place
	DB=$@ OUT=$(@D)/3_place.layout \
		openroad -no_init -threads $(TOP_CORES) -exit $(TOP_FLOW_DIR)/dump_layout.tcl \
		> $(BUILD)/hit_scheduler_$*/dump_layout.log

$(addprefix floorplan-top-,$(TOP_REVISIONS)): floorplan-top-%: $(BUILD)/hit_scheduler_%/results/asap7/hit_scheduler/base/2_floorplan.odb
$(addprefix place-top-,$(TOP_REVISIONS)): place-top-%: $(BUILD)/hit_scheduler_%/results/asap7/hit_scheduler/base/3_place.odb

# North, south and west pins of A and B agree, east pins keep their order, and nothing of B
# lies in the strip. The cases are a small pair that must pass and a B that must fail, with
# exit status 1 (a failed rule) rather than 2 (unreadable input).
check-top-revisions:
	python3 $(TOP_FLOW_DIR)/check_revisions.py $(call top_results,A)/3_place.layout $(call top_results,B)/3_place.layout

check-top-revisions-cases:
	python3 $(TOP_FLOW_DIR)/check_revisions.py $(TOP_CASES)/A.layout $(TOP_CASES)/B.layout
	python3 $(TOP_FLOW_DIR)/check_revisions.py $(TOP_CASES)/A.layout $(TOP_CASES)/B_bad.layout; \
		status=$$?; test $$status -eq 1 || { echo "bad case gave exit status $$status, not 1"; exit 1; }
