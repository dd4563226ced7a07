# ECO on the routed database: scan port buffers, a clock buffer for each
# SRAM far from its leaf, then repair with the extracted parasitics. Only new
# and resized cells are placed, and only the nets whose pins changed are routed
# again. The result is written as the fill stage of its own flow variant, so
# the flow's final report and GDS steps finish it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]

# pins of every signal net, and where every cell stands
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set nets_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The optional steps (eco_steps.tcl) that change the netlist or the supply before the repair
source [file join [file dirname [info script]] eco_steps.tcl]
# The source route's marker report: 5_route_drc.rpt of the flow's route stage, or
# 6_eco_drc.rpt of an incremental ECO route (ECO_SOURCE_MARKERS).
set marker_report [string map {/results/ /reports/} $::env(ECO_SOURCE)]/$::env(ECO_SOURCE_MARKERS)
if {![file exists $marker_report]} {
  utl::error FLW 995 "eco: no route marker report $marker_report"
}
if {[env_var_equals ECO_SUPPLY_MARKER_STACKS 1]} {
  eco_supply_marker_stacks $block $marker_report
}
if {[env_var_equals ECO_CLOCK_REHOOK 1]} {
  eco_clock_rehook $block
}

# Cells already placed are locked, so that only new and resized ones move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# scan port buffers
# Chains are stitched after the flow buffers its ports, and put in clock order
# after the tree, so a scan_out can be driven by its last flop, whose output
# also feeds logic, and a scan_in can reach its first flop with no buffer (the
# hold repair buffers most of them). A buffer goes in by odb, because
# insert_buffer crashed (signal 11) on these nets.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set count 0
set name_index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[string match {scan_out\[*\]} [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
  } elseif {[string match {scan_in\[*\]} [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    set buffered 1
    foreach iterm [$net getITerms] {
      if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      continue
    }
  } else {
    continue
  }
  # A later round finds the names of an earlier round's buffers taken, so each takes the
  # first index free in both names.
  while {[$block findInst "scan_port_buffer_$name_index"] ne "NULL" ||
         [$block findNet "scan_in_buffered_$name_index"] ne "NULL"} {
    incr name_index
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_port_buffer_$name_index"]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $port_net setSigType SIGNAL
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    # The input's net keeps the port's name, so its loads move to a new one.
    set load_net [odb::dbNet_create $block "scan_in_buffered_$name_index"]
    $load_net setSigType SIGNAL
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
  }

  # inside the core, opposite the port
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 1030 "eco: [$bterm getName] buffered by [$buffer getName]"
  incr count
}
utl::info FLW 951 "eco: $count scan ports buffered"

# SRAM clock buffers
# An SRAM hung on a register leaf far from the leaf's buffer loads that leaf
# with its clock pins and the wire to them, which slowed the leaf's register
# clock pins and clocked the SRAM late. Such an SRAM gets a copy of the leaf
# buffer beside its clock pins, fed from the leaf buffer's input.
set far_distance [expr {20 * $dbu}]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set far {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $far_distance} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set leaf_buffer [[[[lindex $far 0] getNet] getFirstOutput] getInst]
  set feed NULL
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  set clock_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$count"]
  set clock_net [odb::dbNet_create $block "sram_clock_$count"]
  $clock_net setSigType CLOCK
  foreach iterm [$clock_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $clock_net
    }
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $clock_net
  }

  # outside the macro's halo, on the side of its pins
  lassign [[lindex $far 0] getAvgXY] found x y
  set box [$inst getBBox]
  set gap [expr {int(2.0 * $dbu)}]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - $gap - [[$leaf_buffer getMaster] getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
  }
  set buffer_y [expr {min($y, [$core yMax] - [[$leaf_buffer getMaster] getHeight])}]
  $clock_buffer setLocation $buffer_x $buffer_y
  $clock_buffer setPlacementStatus PLACED
  utl::info FLW 952 "eco: [$inst getName] clocked by [$clock_buffer getName], fed from [$feed getName] beside [$leaf_buffer getName]"
  incr count
}
utl::info FLW 953 "eco: $count SRAMs given a clock buffer"

# slew and capacitance by the extracted parasitics
# A net that the repair makes or changes has lost its extracted parasitics. With the source
# set to placement the resizer estimates exactly those nets from their Steiner trees and the
# layer values of set_rc.tcl; with no source it timed them by a wire load model (EST-0027),
# so a resized cell's net looked free of wire.
est::set_parasitics_src placement
if {[env_var_equals ECO_VT_SLEW 1]} {
  eco_vt_slew $block
}
if {[info exists ::env(ECO_SLEW_FOCUS_MARGIN)] && $::env(ECO_SLEW_FOCUS_MARGIN) ne ""} {
  eco_slew_focus $block
}
repair_design_helper

# Hold repair may take HB delay cells, as at the clock tree stage.
# The repair times a net that it changes by its estimate and every other net by the
# extracted parasitics (on a routed design repair_timing sets the source to detailed_routing,
# and estimates the nets that it changes from their global routes). A cell swapped to another threshold voltage keeps its footprint, so
# its nets keep their wires (below), and after each round their extracted parasitics are
# read again: the round's own estimate of such nets read up to 60 ps better than their wires
# in the slice (u_cand_queue.read_ptr[2] to u_admission.held_busy[1], +50 ps estimated, +19.5
# on the extracted wires). A round that leaves a miss on the extracted wires is followed by
# another, three in all.
source [file join [file dirname [info script]] corner_summary.tcl]
# A net whose pins changed is estimated from its placement: its extracted network names pins
# that are no longer on it.
proc eco_restore_parasitics {block nets_before} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
  }
  set estimated 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      set sta_net [sta::find_net $name]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        utl::error FLW 967 "eco: net $name not found in the timer"
      }
      est::estimate_parasitic_net $sta_net
      incr estimated
    }
  }
  utl::info FLW 966 "eco: extracted parasitics read again, $estimated changed nets estimated"
}
if {[env_var_equals ECO_PORT_HOLD_FAST_MEAN 1]} {
  eco_port_hold_fast_mean core_clk $::env(PARTITION_SDC) $::env(HOLD_SLACK_MARGIN)
}
unset_dont_use [get_lib_cells */HB*]
for {set round 1} {$round <= 3} {incr round} {
  repair_timing_helper
  eco_restore_parasitics $block $nets_before
  set missed 0
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      lassign [corner_slack $corner $delay] worst total failing
      utl::info FLW 965 "eco: round $round, $delay $corner worst $worst failing $failing on the extracted wires"
      if {$failing > 0} {
        set missed 1
      }
    }
  }
  if {!$missed} {
    break
  }
}
set_dont_use [get_lib_cells */HB*]
# A resized cell can be wider than before: it must move, or it overlaps its
# locked neighbours.
#
# ECO_NEW_CELL_PADDING (sites): only cells whose width changed are freed, a cell swapped to
# a twin of its width stays locked, and every new or freed cell keeps that many free sites
# on each side at the legalization. The batch partition's ECO routes stopped in their first
# pass on DRT-1231 at the D pin of a queue register that had access in the base route, after
# the heavy ECO and after the light one alike, and both had added hold buffers among the
# queue's registers; a new cell abutting a locked one can take the access of its pins.
set padding [env_var_or_empty ECO_NEW_CELL_PADDING]
set resized 0
set padded {}
foreach inst $locked {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    if {$padding ne "" &&
        [[[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]] getWidth] == [[$inst getMaster] getWidth]} {
      continue
    }
    $inst setPlacementStatus PLACED
    lappend padded $name
    incr resized
  }
}
utl::info FLW 957 "eco: $resized resized cells free to move"
if {$padding ne ""} {
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend padded [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $padded] -left $padding -right $padding
  utl::info FLW 1019 "eco: [llength $padded] new and freed cells keep $padding sites free on each side"
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net whose pins changed, or that reaches a moved or resized cell. A cell
# swapped in place to another threshold voltage has the same pin shapes, so its nets keep
# their wires: routed again, the 88-load net into one such cell in the slice came out longer
# and took 32 ps from a path that the swap had repaired.
proc mterm_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
proc same_footprint {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight] ||
      [llength [$a getMTerms]] != [llength [$b getMTerms]]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL" || [mterm_shapes $mterm] ne [mterm_shapes $other]} {
      return 0
    }
  }
  return 1
}
set touched {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master_before location_before
    if {$location_before eq [$inst getLocation]} {
      if {$master_before eq [[$inst getMaster] getName]} {
        continue
      }
      if {[same_footprint [[ord::get_db] findMaster $master_before] [$inst getMaster]]} {
        incr swapped
        continue
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
# Signal nets named by a marker that the source's route left are routed again,
# since the ECO's route would otherwise keep their wires as they are.
set marker_nets 0
set report [open $marker_report]
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source [split [string trim $sources]] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net "NULL"
    foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
      if {$net eq "NULL"} {
        set net [$block findNet $form]
      }
    }
    if {$net eq "NULL"} {
      utl::error FLW 996 "eco: marker names net $name, which the block does not have"
    }
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched $name]} {
      dict set touched $name 1
      incr marker_nets
    }
  }
}
close $report
utl::info FLW 997 "eco: $marker_nets nets named by the source route's markers to route again"

# Nets named on the command line are routed again too, for markers that the
# router's own check missed.
foreach name [env_var_or_empty ECO_REROUTE_NETS] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 956 "eco: no net $name to route again"
  }
  dict set touched $name 1
}

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 950 "eco: [dict size $touched] nets routed again, $swapped cells swapped in place keep their wires"

foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    lassign [corner_slack $corner $delay] worst total failing
    utl::info FLW 955 "eco: $delay $corner worst $worst total $total failing $failing"
  }
}

source [file join [file dirname [info script]] eco_route.tcl]
if {[eco_route_mode] eq "full"} {
  # The batch partition's incremental route stopped on a pin without access in its first
  # pass, and its route of every net from the guides in the same process read four times
  # the base route's markers (run record: New layout, the batch partition's ECO route and
  # the tops). The flow's route stages start in a new process from a fresh global route.
  eco_unroute $block
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/4_cts.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
} else {
  global_route -end_incremental
  # ECO_ACCESS = keep leaves the routed database's access points on the cells that the ECO
  # did not change (eco_route.tcl). Cleared, the batch partition's light ECO stopped in its
  # first pass on DRT-1231 at a register's pin with access in the base route, as the heavy
  # ECO had on the same pin, and that pass stood at 5,713 markers for 332 nets to route.
  set access [expr {[env_var_equals ECO_ACCESS keep] ? "keep" : "clear"}]
  eco_route $block $::env(REPORTS_DIR)/6_eco_drc.rpt $access

  # Rerouted long nets can break antenna rules again.
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
