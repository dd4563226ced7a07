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
