# Timing ECO on the routed database: repair with the extracted parasitics,
# place only new and resized cells, and route again only the nets whose pins
# changed. The result is written as the fill stage of its own flow variant, so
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

# slew and capacitance by the extracted parasitics
repair_design_helper

repair_timing_helper
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net whose pins changed, or that reaches a moved or resized cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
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
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 950 "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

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
