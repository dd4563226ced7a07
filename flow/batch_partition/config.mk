# Batch partition

export DESIGN_NAME = batch_partition
export DESIGN_NICKNAME = batch_partition

include $(dir $(DESIGN_CONFIG))../common/partition.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/batch_partition_func.sdc

# Wirelength-driven global placement (trial, see the run record)
export GPL_TIMING_DRIVEN = 0
