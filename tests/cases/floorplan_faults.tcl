# Bad input for scripts/floorplan_check.py: a slice floorplan with one pin on
# the wrong edge and one distance SRAM turned with its pins to the core edge.
# openroad -exit tests/cases/floorplan_faults.tcl with FAULT_IN and FAULT_OUT set.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

place_pin -pin_name {cand_valid[0]} -layer M5 -location {20.0 0.0} -pin_size {0.024 0.096} \
  -force_to_die_boundary -placed_status

foreach inst [$block getInsts] {
  if {[string match *g_pair*0*u_dist* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(FAULT_OUT)
