# Partition views for the top, from the routed database, one corner a session

VIEW_CORNERS := slow typical fast

.PHONY: $(PARTITIONS:%=abstract-%)

$(PARTITIONS:%=abstract-%): abstract-%:
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$*) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner \
	    ABSTRACT_DIR=$(abspath $(BUILD))/$*/abstract || exit 1; \
	done
	test -s $(BUILD)/$*/abstract/$*.lef
	for corner in $(VIEW_CORNERS); do test -s $(BUILD)/$*/abstract/$*_$$corner.lib || exit 1; done
