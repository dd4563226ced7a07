# Partition views for the top, one corner a session: from the routed database, or early from
# the database of an earlier stage

VIEW_CORNERS := slow typical fast

# views of one partition: level, database, folder, flow variant
write_views = for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$(1)) CORNERS=$$corner FLOW_VARIANT=$(4) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=$(basename $(notdir $(3)))_$$corner ABSTRACT_CORNER=$$corner \
	    ABSTRACT_DATABASE=$(2) ABSTRACT_DIR=$(abspath $(3)) || exit 1; \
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

# Hand-off views of a routed top revision for chip integration: the abstract LEF, Liberty at
# each corner (one session a corner, the partitions by their own views), and the final
# netlist, SDC, SPEF and GDS, under build/hit_scheduler_REVISION/views.
TOP_HANDOFF_FILES := 6_final.v 6_final.sdc 6_final.spef 6_final.gds
top_typical_libs = '$$(TC_NLDM_LIB_FILES) $(abspath $(wildcard $(or $(SLICE_VIEWS),$(BUILD)/ray_slice/abstract)/ray_slice_typical.lib \
	$(or $(BATCH_VIEWS),$(BUILD)/batch_partition/abstract)/batch_partition_typical.lib))'

.PHONY: $(addprefix views-top-,$(TOP_REVISIONS))
$(addprefix views-top-,$(TOP_REVISIONS)): views-top-%:
	test -s $(call top_results,$*)/6_final.odb
	for corner in $(VIEW_CORNERS); do \
	  $(call top_orfs,$*,$(BUILD)/hit_scheduler_$*) CORNERS=$$corner TYPICAL_LIB_FILES=$(top_typical_libs) \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DATABASE=6_final.odb \
	    ABSTRACT_DIR=$(abspath $(BUILD)/hit_scheduler_$*/views) \
	    PARTITION_SDC=$(CURDIR)/constraints/hit_scheduler_func.sdc || exit 1; \
	done
	cp $(addprefix $(call top_results,$*)/,$(TOP_HANDOFF_FILES)) $(BUILD)/hit_scheduler_$*/views/
	test -s $(BUILD)/hit_scheduler_$*/views/hit_scheduler.lef
	for corner in $(VIEW_CORNERS); do test -s $(BUILD)/hit_scheduler_$*/views/hit_scheduler_$$corner.lib || exit 1; done
