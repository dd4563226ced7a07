# hit_scheduler, revision B: the outline less its east strip
REVISION = B
include $(dir $(DESIGN_CONFIG))config.mk
