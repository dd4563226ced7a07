# After the grid: every bump feed point must sit on an M9 strap of its own net, and each
# supply net must pass the grid check with its partitions' pins joined.

set block [ord::get_db_block]
set text [read [open $::env(POWER_SOURCES)]]

foreach net_name {VDD VSS} {
  if {![regexp "sources\\.$net_name = \\\[(.*?)\\\]\n" $text -> points]} {
    utl::error FLW 910 "power sources: no entry for $net_name in $::env(POWER_SOURCES)"
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
          [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]]
      }
    }
  }
  set count 0
  foreach {-> x y} [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $points] {
    set found 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      utl::error FLW 911 "power sources: $net_name point ($x, $y) is not on an M9 strap of $net_name"
    }
    incr count
  }
  if {$count == 0} {
    utl::error FLW 912 "power sources: no feed point for $net_name"
  }
  utl::info FLW 913 "power sources: $count $net_name feed points on [llength $straps] M9 straps"
  check_power_grid -net $net_name
}
