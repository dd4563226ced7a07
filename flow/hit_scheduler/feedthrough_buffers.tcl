# Before global placement: one fixed buffer on every port that joins partition pins directly,
# in the rows straight under its pin. The flow's buffer_ports, which runs next, skips them.

set block [ord::get_db_block]
set reach [ord::microns_to_dbu 10.0]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  utl::error FLW 973 "port buffers: no cell BUFx2_ASAP7_75t_L"
}

proc pin_point {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# feed-through nets: one port, and partition pins within reach of it
set through {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  lassign [pin_point [$bterm getBBox]] port_x port_y
  set direct 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set direct 0
      break
    }
    lassign [pin_point [$iterm getBBox]] pin_x pin_y
    if {abs($pin_x - $port_x) + abs($pin_y - $port_y) > $reach} {
      set direct 0
      break
    }
  }
  if {$direct} {
    lappend through [list $port_x $bterm]
  }
}
if {![llength $through]} {
  utl::error FLW 970 "port buffers: no port joins a partition pin directly"
}

# rows under the batch partition, lowest first
set partition_south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "batch_partition"} {
    set partition_south [[$inst getBBox] yMin]
    set partition_west [[$inst getBBox] xMin]
    set partition_east [[$inst getBBox] xMax]
  }
}
if {$partition_south eq ""} {
  utl::error FLW 974 "port buffers: no batch partition"
}
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $partition_south} {
    lappend rows [list [[$row getBBox] yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

# Cells already in those rows (taps) are kept clear of, each row by its occupied spans.
foreach row $rows {
  set taken($row) {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend taken($row) [list [$box xMin] [$box xMax]]
    }
  }
}

proc span_free {spans low high} {
  foreach span $spans {
    if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# A buffer is centred on its port, on its row's sites. Pins stand 0.13 to 0.19 um apart and a
# buffer is 0.27 um wide, so neighbouring pins take turns over the rows, which leaves most
# buffers free row on either side for pin access. Where taps and neighbours fill every row
# under a pin, the buffer moves along the rows by a site at a time, up to 8 sites.
foreach name {VDD VSS} {
  set supply($name) [$block findNet $name]
  if {$supply($name) eq "NULL"} {
    utl::error FLW 979 "port buffers: no supply net $name"
  }
}
set width [$buffer_master getWidth]
set placed 0
set shifted 0
set turn 0
foreach entry [lsort -integer -index 0 $through] {
  lassign $entry port_x bterm
  set net [$bterm getNet]
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set covering {}
  foreach row $rows {
    lassign [$row getOrigin] origin_x origin_y
    set site [[$row getSite] getWidth]
    set x [expr {$origin_x + round(($port_x - $width / 2.0 - $origin_x) / double($site)) * $site}]
    set row_box [$row getBBox]
    if {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {
      lappend covering [list $row $x $origin_y $site]
    }
  }
  set count [llength $covering]
  set spot {}
  foreach offset {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    for {set step 0} {$step < $count} {incr step} {
      lassign [lindex $covering [expr {($turn + $step) % $count}]] row x y site
      set x [expr {$x + $offset * $site}]
      if {[span_free $taken($row) $x [expr {$x + $width}]]} {
        set spot [list $row $x $y]
        break
      }
    }
    if {[llength $spot]} {
      if {$offset != 0} {
        incr shifted
      }
      break
    }
  }
  if {![llength $spot]} {
    utl::error FLW 975 "port buffers: no room under [$bterm getName] in $count rows"
  }
  incr turn
  lassign $spot row x y
  lappend taken($row) [list $x [expr {$x + $width}]]

  # The port keeps its net. The partition pins move to a new net behind the buffer for an
  # input, and drive a new net in front of it for an output.
  set inst [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set inner [odb::dbNet_create $block port_buffer_${name}_inner]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  # The grid's nets are tied here, since global_connect skips a cell that is held.
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER {$iterm connect $supply(VDD)}
      GROUND {$iterm connect $supply(VSS)}
    }
  }

  # held from buffering, sizing and repair for the rest of the flow
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  $inner setDoNotTouch 1
  incr placed
}

# Nothing else goes into these rows under the partition: any other cell there would have its
# nets cross the batch partition north and south on M7, which is all that is left over it.
# Global placement sees a placement blockage over the partition and its row keep-out (read
# from the cut rows beside it). Before the first legalization port_buffer_region.tcl swaps it
# for an exclusive region that holds the buffers alone, since the blockage would fail the
# legalizer's placed-in-rows check on them, and global placement diverges on a region
# without a movable cell (GPL-0304).
set west $partition_west
set east $partition_east
set under {}
foreach row $rows {
  set row_box [$row getBBox]
  if {[$row_box xMax] <= $partition_west} {
    set west [expr {min($west, [$row_box xMax])}]
  } elseif {[$row_box xMin] >= $partition_east} {
    set east [expr {max($east, [$row_box xMin])}]
  } else {
    lappend under [$row_box yMin] [$row_box yMax]
  }
}
set under [lsort -integer $under]
odb::dbBlockage_create $block $west [lindex $under 0] $east [lindex $under end]
utl::info FLW 972 "port buffers: $placed ports buffered in the rows under the batch partition\
  ($shifted off centre by up to 8 sites), blocked from y = [ord::dbu_to_microns [lindex $under 0]]\
  to [ord::dbu_to_microns [lindex $under end]] um"
