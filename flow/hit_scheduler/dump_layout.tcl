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
  # A routed signal net counts by the box around its wires' points. dbWire getBBox returns
  # a std::optional that the Tcl binding cannot read, so the wire is decoded instead.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set xs {}
    set ys {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      puts $out "wire [$net getName] any [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::min {*}$ys]]\
        [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::max {*}$ys]]"
    }
  }
}

close $out
