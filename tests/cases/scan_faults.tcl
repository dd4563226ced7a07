# Bad input for scripts/floorplan_check.py: a placed partition whose chain 0
# loses one flop's scan input, so the chain stops short of scan_out[0].
# openroad -exit tests/cases/scan_faults.tcl with FAULT_IN and FAULT_OUT set.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    break
  }
}

write_db $::env(FAULT_OUT)
