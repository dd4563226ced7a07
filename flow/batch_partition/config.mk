# Batch partition

export DESIGN_NAME = batch_partition
export DESIGN_NICKNAME = batch_partition

include $(dir $(DESIGN_CONFIG))../common/partition.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/batch_partition_func.sdc

# Global placement by wirelength. Timing-driven placement of the same netlist
# and floorplan spread the links across the partition and left 2,661 nets over
# slew and 3,216 failing endpoints before repair, against 1,214 and 457.
export GPL_TIMING_DRIVEN = 0

# Without cell inflation. The routability mode inflated cells in its congested
# bins and packed the west end of the partition to 85 to 94%, so the tree's
# legalization failed there (DPL-0036), and placement closed at -209.9 ps.
# Without it the same netlist placed evenly (at most 64% in any 10 um strip)
# and closed at -18.5 ps.
export GPL_ROUTABILITY_DRIVEN = 0
