# Partition views for the top, from the placed database, one corner a session

.PHONY: $(PARTITIONS:%=abstract-%)

$(PARTITIONS:%=abstract-%): abstract-%:
	for corner in slow fast; do \
	  $(call orfs,$*) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner \
	    ABSTRACT_DATABASE=3_place.odb ABSTRACT_SDC=3_place.sdc \
	    ABSTRACT_DIR=$(abspath $(BUILD))/$*/abstract || exit 1; \
	done
	test -s $(BUILD)/$*/abstract/$*.lef
