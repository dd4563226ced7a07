# Writes the die, pins, instances and wires of a database as plain lines in um, for
# check_revisions.py. Usage: DB=x.odb OUT=x.layout openroad -exit dump_layout.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

proc um {value} {
  return [format %.4f [ord::dbu_to_microns $value]]
}

proc box {shape} {
  return "[um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
}

puts $out "die [box [$block getDieArea]]"

# Supply pins are the grid's straps, anywhere on the die, so they are told apart.
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply_pin" : "pin"}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts $out "$kind [$bterm getName] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}

foreach inst [$block getInsts] {
  puts $out "inst [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [box [$inst getBBox]]"
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
      puts $out "swire [$net getName] $layer [box $shape]"
    }
  }
  # A routed signal net counts by the box around its wires.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set bounds [$wire getBBox]
    if {$bounds ne "NULL" && $bounds ne ""} {
      puts $out "wire [$net getName] any [box $bounds]"
    }
  }
}

close $out
