# Pin placement helpers for the partition floorplans

# The bits of one port, most significant first, as get_ports gives a bus. For
# a bus shared out over the slices, part and parts pick one slice's equal
# share, counted from bit 0, so that slice s's bits lie in zone s.
proc port_bits {name {part 0} {parts 1}} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    set full [get_full_name $port]
    set index 0
    regexp {\[(\d+)\]$} $full -> index
    lappend bits [list $index $full]
  }
  if {![llength $bits]} {
    foreach port [get_ports -quiet "${name}\[*\]"] {
      set full [get_full_name $port]
      regexp {\[(\d+)\]$} $full -> index
      lappend bits [list $index $full]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 910 "pins: no port $name"
  }
  set bits [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  set share [expr {[llength $bits] / $parts}]
  if {$share * $parts != [llength $bits]} {
    utl::error FLW 911 "pins: $name has [llength $bits] bits, not a multiple of $parts"
  }
  return [lreverse [lrange $bits [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]]
}

# Places groups of ports in one row along a die edge, centred on center (um
# from the west or south end of the edge), one pin every pitch and a gap between
# groups. Each pin lands on a routing track of its layer and is fixed, so that
# the flow's own pin placer leaves it.
proc place_pin_row {edge layer center pitch gap groups {part 0} {parts 1}} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set depth [expr {4 * $width}]

  set names {}
  set span 0.0
  foreach group $groups {
    set bits {}
    foreach port $group {
      lappend bits {*}[port_bits $port $part $parts]
    }
    lappend names $bits
    set span [expr {$span + [llength $bits] * $pitch}]
  }
  set span [expr {$span + ([llength $groups] - 1) * ($gap - $pitch) - $pitch}]

  # track grid along the edge
  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {north south}} {
    set origin [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
    set length [expr {[$die xMax] / double($dbu)}]
    set track [expr {[lindex [$grid getGridX] 1] / double($dbu) - $origin}]
  } else {
    set origin [expr {[lindex [$grid getGridY] 0] / double($dbu)}]
    set length [expr {[$die yMax] / double($dbu)}]
    set track [expr {[lindex [$grid getGridY] 1] / double($dbu) - $origin}]
  }

  set position [expr {$center - $span / 2.0}]
  if {$position < 0 || $position + $span > $length} {
    utl::error FLW 912 "pins: row of $span um at $center does not fit the $edge edge"
  }
  foreach bits $names {
    foreach name $bits {
      set along [expr {$origin + round(($position - $origin) / $track) * $track}]
      switch $edge {
        north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        south { set location [list $along 0] }
        west  { set location [list 0 $along] }
        east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      }
      if {$edge in {north south}} {
        set size [list $width $depth]
      } else {
        set size [list $depth $width]
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
      set position [expr {$position + $pitch}]
    }
    set position [expr {$position + $gap - $pitch}]
  }
}
