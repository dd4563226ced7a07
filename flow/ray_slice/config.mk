# Ray slice partition

export DESIGN_NAME = ray_slice
export DESIGN_NICKNAME = ray_slice

include $(dir $(DESIGN_CONFIG))../common/partition.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/ray_slice_func.sdc
