# Partition views for the top: the abstract LEF, and a Liberty timing model of
# one corner. Each corner is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_DATABASE) $::env(ABSTRACT_SDC)

# The top drives the pins itself, so the views count no driving cell.
set_drive 0 [all_inputs]
estimate_parasitics -placement

set out $::env(ABSTRACT_DIR)
file mkdir $out
set corner $::env(ABSTRACT_CORNER)
write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
