# Partition views for the top: the abstract LEF, and the Liberty timing model of one corner.
# Each corner is written in a session of its own, because with several corners loaded every
# view gets the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database 6_final.odb
if {[info exists ::env(ABSTRACT_DATABASE)] && $::env(ABSTRACT_DATABASE) ne ""} {
  set database $::env(ABSTRACT_DATABASE)
}
set routed [expr {$database eq "6_final.odb"}]
read_db $::env(RESULTS_DIR)/$database

# The constraints come from the source file against the built tree, with no
# driving cell on the inputs: write_timing_model would count the driver into
# every arc, and the top drives the pins itself.
set ::env(PARTITION_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# parasitics
# An early view takes the flow's own wire estimate from the placement, so its
# arcs and clock latencies are estimates of the routed ones. Before 4_cts there
# is no tree, and the clock arrives at every register at once.
set corner $::env(ABSTRACT_CORNER)
if {$routed} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

set out $::env(ABSTRACT_DIR)
file mkdir $out
write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$corner.lib

# LEF, with the slow view
# Every layer up to the partition's top routing layer gets an obstruction over the whole
# outline first. An early database has no signal wires, so the bloat alone would leave out
# the layers that only routing fills; a routed one, bloated alone, left strips of 0.4 to
# 0.54 um along its edges open, so that the top built against the early view did not carry
# the routed view's LEF (sign-off's macros check: 12 differences, the obstructions of every
# layer). Both views now block the same. The database is not written back.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_level} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }

  # Supply pins in pieces of the M5 strap pitch. The top's grid analysis charges a
  # block's current at the centre of each supply pin shape; the partition's M5 straps
  # feed its M6 pins every 5.4 um, so that is where the current enters them.
  set block [ord::get_db_block]
  set piece_um [expr {[info exists ::env(SUPPLY_PIN_PIECE_UM)] ? $::env(SUPPLY_PIN_PIECE_UM) : 0}]
  set piece [expr {round($piece_um * [$block getDbUnitsPerMicron])}]
  set pieces 0
  foreach net_name [expr {$piece > 0 ? {VDD VSS} : {}}] {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      error "no $net_name pin on [$block getName]"
    }
    foreach bpin [$bterm getBPins] {
      set shapes [lmap box [$bpin getBoxes] {
        list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
          for {set x $x0} {$x < $x1} {incr x $piece} {
            odb::dbBox_create $bpin $layer $x $y0 [expr {min($x + $piece, $x1)}] $y1
            incr pieces
          }
        } else {
          for {set y $y0} {$y < $y1} {incr y $piece} {
            odb::dbBox_create $bpin $layer $x0 $y $x1 [expr {min($y + $piece, $y1)}]
            incr pieces
          }
        }
      }
      $bpin setPlacementStatus $status
    }
  }
  puts "supply pins: $pieces pieces of $piece_um um"

  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
