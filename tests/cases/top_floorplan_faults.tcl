# Bad input for scripts/top_floorplan_check.py: the placed top with slice 3 moved
# 8 um east, which widens its channel to 14.48 um, cand_valid moved to the
# south edge, and core_clk moved 40 um up the west edge.
# openroad -exit tests/cases/top_floorplan_faults.tcl with FAULT_IN and FAULT_OUT set.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slice [$block findInst u_slice3]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 8 * $dbu}] $y

proc move_pin {block name dx dy} {
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set x0 [expr {[$box xMin] + $dx}]
      set y0 [expr {[$box yMin] + $dy}]
      set x1 [expr {[$box xMax] + $dx}]
      set y1 [expr {[$box yMax] + $dy}]
    }
    odb::dbBPin_destroy $pin
    set moved [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $moved $layer $x0 $y0 $x1 $y1
    $moved setPlacementStatus PLACED
  }
}

set pin [lindex [[$block findBTerm cand_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
move_pin $block cand_valid 0 [expr {-[$box yMin]}]
move_pin $block core_clk 0 [expr {40 * $dbu}]

write_db $::env(FAULT_OUT)
