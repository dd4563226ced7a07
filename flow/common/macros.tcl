# Macro placement helpers for the partition floorplans

# The instances of one macro master whose names match a pattern, in index order.
proc sram_instances {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 913 "floorplan: [llength $found] instances of $master match $pattern, $count expected"
  }
  return [lsort -dictionary $found]
}

# Places one macro with its lower left corner at x y (um, core origin) and fixes it.
proc place_sram {name x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {$x + [$core xMin] / double($dbu)}]
  set y [expr {$y + [$core yMin] / double($dbu)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
