# Partition views for the top from the routed database: the abstract LEF, and
# the Liberty timing model of one corner. Each corner is written in a session
# of its own, because with several corners loaded every view gets the slow
# clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints come from the source file against the built tree, with no
# driving cell on the inputs: write_timing_model would count the driver into
# every arc, and the top drives the pins itself.
set ::env(PARTITION_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

set corner $::env(ABSTRACT_CORNER)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

set out $::env(ABSTRACT_DIR)
file mkdir $out
write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
