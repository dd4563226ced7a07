# Partition views for the top, one corner a session: from the routed database, or early from
# the database of an earlier stage

VIEW_CORNERS := slow typical fast

# a partition's supply pins in pieces of its M5 strap pitch (flow/common/abstract.tcl)
SUPPLY_PIN_PIECE_UM := 5.4

# views of one partition: level, database, folder, flow variant
write_views = for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$(1)) CORNERS=$$corner FLOW_VARIANT=$(4) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=$(basename $(notdir $(3)))_$$corner ABSTRACT_CORNER=$$corner \
	    ABSTRACT_DATABASE=$(2) ABSTRACT_DIR=$(abspath $(3)) SUPPLY_PIN_PIECE_UM=$(SUPPLY_PIN_PIECE_UM) || exit 1; \
	done; \
	test -s $(3)/$(1).lef || exit 1; \
	for corner in $(VIEW_CORNERS); do test -s $(3)/$(1)_$$corner.lib || exit 1; done

.PHONY: $(PARTITIONS:%=abstract-%) $(PARTITIONS:%=abstract-early-%)

$(PARTITIONS:%=abstract-%): abstract-%:
	$(call write_views,$*,6_final.odb,$(BUILD)/$*/abstract,$(HANDOFF_VARIANT_$*))

# Early views let the top go ahead before a partition is routed: ABSTRACT_DATABASE=4_cts.odb
# (the default) writes build/LEVEL/abstract_4_cts. Their timing rests on estimated wires. Their
# LEF blocks M1 up to the partition's top routing layer over the whole outline, which covers
# what the routed view blocks, and has its pins, which are fixed at the floorplan.
ABSTRACT_DATABASE ?= 4_cts.odb
$(PARTITIONS:%=abstract-early-%): abstract-early-%:
	test -s $(call results,$*)/$(ABSTRACT_DATABASE)
	$(call write_views,$*,$(ABSTRACT_DATABASE),$(BUILD)/$*/abstract_$(basename $(ABSTRACT_DATABASE)),base)

# Hand-off views of a routed top revision for chip integration, under
# build/hit_scheduler_REVISION/views: GDS, abstract LEF, Liberty at each corner (one session a
# corner, the partitions by their own views), the final netlist, SPEF and the SDC of each
# mode. Both revisions hand off their ECO variant, the database that signoff-top-eco-REVISION
# judges, and the project's checks of the top read the same database.
TOP_VIEWS_VARIANT_A := eco
TOP_VIEWS_VARIANT_B := eco
HANDOFF_VARIANT_hit_scheduler_A := eco
HANDOFF_VARIANT_hit_scheduler_B := eco
TOP_VIEW_MODES := func shift
top_views_variant = $(or $(TOP_VIEWS_VARIANT_$(1)),base)
top_views_results = $(BUILD)/hit_scheduler_$(1)/results/asap7/hit_scheduler/$(call top_views_variant,$(1))
top_views_dir = $(BUILD)/hit_scheduler_$(1)/views
top_typical_libs = '$$(TC_NLDM_LIB_FILES) $(abspath $(wildcard $(or $(SLICE_VIEWS),$(BUILD)/ray_slice/abstract)/ray_slice_typical.lib \
	$(or $(BATCH_VIEWS),$(BUILD)/batch_partition/abstract)/batch_partition_typical.lib))'
top_views_orfs = $(call top_orfs,$(1),$(BUILD)/hit_scheduler_$(1)) FLOW_VARIANT=$(call top_views_variant,$(1)) \
	TYPICAL_LIB_FILES=$(top_typical_libs) run

# Each corner's session reads the whole top, so the revisions take turns even under -j.
.PHONY: views $(addprefix views-top-,$(TOP_REVISIONS))
.NOTPARALLEL: views
views: $(addprefix views-top-,$(TOP_REVISIONS))
	$(MAKE) --no-print-directory pin-table

# ORFS's run target pipes the session through tee, which hides its exit status, so every
# output is removed first and must exist afterwards.
$(addprefix views-top-,$(TOP_REVISIONS)): views-top-%:
	test -s $(call top_views_results,$*)/6_final.odb
	test -s $(call top_views_results,$*)/6_final.spef
	mkdir -p $(call top_views_dir,$*)
	rm -f $(call top_views_dir,$*)/*
	for mode in $(TOP_VIEW_MODES); do \
	  $(call top_views_orfs,$*) CORNERS='$(VIEW_CORNERS)' RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=views_sdc_$$mode VIEW_SDC=$(CURDIR)/constraints/hit_scheduler_$$mode.sdc \
	    VIEW_SDC_OUT=$(abspath $(call top_views_dir,$*))/hit_scheduler_$$mode.sdc || exit 1; \
	  test -s $(call top_views_dir,$*)/hit_scheduler_$$mode.sdc || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  $(call top_views_orfs,$*) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner ABSTRACT_CORNER=$$corner ABSTRACT_DATABASE=6_final.odb \
	    ABSTRACT_DIR=$(abspath $(call top_views_dir,$*)) \
	    PARTITION_SDC=$(CURDIR)/constraints/hit_scheduler_func.sdc || exit 1; \
	  test -s $(call top_views_dir,$*)/hit_scheduler_$$corner.lib || exit 1; \
	done
	test -s $(call top_views_dir,$*)/hit_scheduler.lef
	python3 scripts/lef_pin_cutouts.py $(call top_views_dir,$*)/hit_scheduler.lef \
		--tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		--out $(call top_views_dir,$*)/hit_scheduler.lef.cut
	mv $(call top_views_dir,$*)/hit_scheduler.lef.cut $(call top_views_dir,$*)/hit_scheduler.lef
	cp $(call top_views_results,$*)/6_final.gds $(call top_views_dir,$*)/hit_scheduler.gds
	cp $(call top_views_results,$*)/6_final.v $(call top_views_dir,$*)/hit_scheduler.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(call top_views_results,$*)/6_final.spef $(call top_views_dir,$*)/hit_scheduler_$$corner.spef || exit 1; \
	done
	$(call views_readme,$*) > $(call top_views_dir,$*)/README

# The README that goes with the views
define views_readme
{ echo "hit_scheduler, revision $(1): hand-off views"; echo; \
  echo "Written by make views-top-$(1) from the routed database of the $(call top_views_variant,$(1)) flow variant"; \
  echo "(build/hit_scheduler_$(1)/results/asap7/hit_scheduler/$(call top_views_variant,$(1))) at commit $$(git rev-parse --short HEAD)."; \
  echo; \
  echo "hit_scheduler.gds                layout, the partitions' own layouts merged"; \
  echo "hit_scheduler.lef                abstract: pins, and obstructions on M1 to M9"; \
  echo "hit_scheduler_slow.lib           timing model at SS (0.63 V, 100 C), ESTIMATE"; \
  echo "hit_scheduler_typical.lib        timing model at TT, ESTIMATE"; \
  echo "hit_scheduler_fast.lib           timing model at FF, ESTIMATE"; \
  echo "hit_scheduler.v                  final netlist, partitions as cells"; \
  echo "hit_scheduler_CORNER.spef        parasitics of the top's own wires, one file per corner"; \
  echo "hit_scheduler_func.sdc           functional mode"; \
  echo "hit_scheduler_shift.sdc          scan shift mode"; \
  echo; \
  echo "The three Liberty models are estimates. The top is timed through each partition's Liberty"; \
  echo "abstract, not its netlist, and the slice's abstracts were written with its SRAMs'"; \
  echo "typical-only models at every corner (the kit has no slow or fast SRAM Liberty). The models"; \
  echo "are written without a driving cell on the inputs, each corner in a session of its own."; \
  echo; \
  echo "The LEF's obstructions cover every layer over the whole outline but for a ring of the"; \
  echo "layer's spacing around each signal pin, which scripts/lef_pin_cutouts.py cuts out of what"; \
  echo "write_abstract_lef wrote, so that a router can reach the pins from outside."; \
  echo; \
  echo "ASAP7 has one OpenRCX rule set (rcx_patterns.rules), so the three SPEF files hold the"; \
  echo "same extraction, the flow's final one, which sign-off also reads at SS, TT and FF."; \
  echo; \
  echo "The SDC files are the project's constraints of each mode read against this layout and"; \
  echo "written out by OpenSTA, so each port budget names the register clock pin nearest the"; \
  echo "mean clock arrival instead of computing it. The reason for each exception stands beside"; \
  echo "it in constraints/hit_scheduler_MODE.sdc, from which these files are written."; \
  echo; \
  echo "Pin positions of both revisions: doc/pin_table.rst (scripts/pin_table.py)."; }
endef

# Pin table of both revisions from their hand-off LEFs, committed under doc/
.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py --lef A=$(call top_views_dir,A)/hit_scheduler.lef \
		--lef B=$(call top_views_dir,B)/hit_scheduler.lef --out doc/pin_table.rst
