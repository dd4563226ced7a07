# hit_scheduler, revision A: the outline of today
REVISION = A
include $(dir $(DESIGN_CONFIG))config.mk
