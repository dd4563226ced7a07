# After the tree: SRAM clock pins on the register tree, port budgets against
# the built tree, then setup and hold repair

set block [ord::get_db_block]

# The net at the top of a leaf's buffer chain: the clock port's net for the
# free tree, a clock gate's output for a gated branch.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
      return $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
}

# Register leaf nets with the location of their driver, by the net at the top
# of their tree. A leaf below a clock gate has the gate's net there, so no
# SRAM is hung behind a gate.
set leaves {}
set seen {}
foreach pin [sta::all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set root [[tree_root $net] getName]
  lassign [$driver getAvgXY] found x y
  if {$found} {
    dict set leaves $root [$net getName] [list $x $y]
  }
}

# Each SRAM clock pin joins the nearest free leaf, so the macro is clocked
# with its neighbouring registers.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {![dict exists $leaves $root_name]} {
    utl::error FLW 934 "clock tree: no register leaf below $root_name for $inst_name/$pin_name"
  }
  set best ""
  set best_distance 0
  dict for {name location} [dict get $leaves $root_name] {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $iterm connect [$block findNet $best]
  utl::info FLW 933 [format "clock tree: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name $best \
    [expr {$best_distance / double($dbu)}]]
}

# Budgets count from the mean register arrival, which exists only now. The
# flow has dropped SDC_FILE by this stage, so the path comes in PARTITION_SDC.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

repair_timing_helper -setup

# Hold repair may take HB delay cells, which the platform bars with the other
# small cells: one delay cell serves where it took several buffers.
unset_dont_use [get_lib_cells */HB*]
if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 935 "clock tree: hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
