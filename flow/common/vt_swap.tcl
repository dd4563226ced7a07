# Threshold-voltage swap on a routed database, a stage of an ECO whose nets were all routed
# again ("full" in eco_route.tcl). That ECO repairs on the base route's extracted wires, and
# the new route's wires differ: A's ECO repaired setup to +10 ps on the old wires and read
# -20.1 ps in the flow's final report on the new ones (run record: Reset edges at the ports,
# and ECO routes from a fresh global route).
#
# Here the routed database is extracted, and each RVT cell that drives a stage of a path
# under VT_SWAP_SETUP_MARGIN (ps) at the slow corner, or a pin over the slew limit less
# VT_SWAP_SLEW_MARGIN (percent), takes its LVT twin, round by round (and an LVT cell its SLVT
# twin where VT_SWAP_FASTEST is SL). The twins have the same
# footprint and pin shapes, so every wire stays. Registers are left alone. A swap that puts a path under
# VT_SWAP_HOLD_MARGIN (ps) at the fast corner is taken back and not made again. The stage
# reads VT_SWAP_DB in the results folder, with the constraints of VT_SWAP_SDC, and writes the
# swaps to VT_SWAP_LIST there; vt_swap_apply.tcl makes them.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VT_SWAP_DB)
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set ::clock_tree_built 1
read_sdc $::env(VT_SWAP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extraction as the flow's final report does it, read at each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/vt_swap.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
file delete $spef

set setup_margin $::env(VT_SWAP_SETUP_MARGIN)
set hold_margin $::env(VT_SWAP_HOLD_MARGIN)

# worst slack over every corner, in ps
proc worst {delay} {
  return [format %.1f [expr {[sta::worst_slack_cmd $delay] * 1e12}]]
}
utl::info FLW 930 "vt swap: before, setup [worst max] ps, hold [worst min] ps"

# The next faster twin of a cell: LVT for an RVT cell, and SLVT for an LVT cell where
# VT_SWAP_FASTEST is SL (the partitions, and revision A of the top: mk/top_flow.mk); or nothing.
proc lvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base vt]} {
    return ""
  }
  set fastest L
  if {[info exists ::env(VT_SWAP_FASTEST)] && $::env(VT_SWAP_FASTEST) ne ""} {
    set fastest $::env(VT_SWAP_FASTEST)
  }
  if {$fastest ni {L SL}} {
    utl::error FLW 1018 "vt swap: VT_SWAP_FASTEST is '$fastest', not L or SL"
  }
  set next [dict get {R L L SL} $vt]
  if {$vt eq "L" && $fastest ne "SL"} {
    return ""
  }
  if {[[ord::get_db] findMaster ${base}_ASAP7_75t_$next] eq "NULL"} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

# cells that drive a stage of a path
proc path_drivers {path} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [catch {$iterm getInst} inst] || ![$iterm isOutputSignal]} {
      continue
    }
    # Registers keep their cells: a faster clock-to-output would take hold from the scan
    # shift paths behind them, which this stage does not time.
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

set swapped [dict create]
set barred [dict create]
# The timer's names are the database's with the escapes read, so a database name serves as
# its pattern.
proc swap {inst cell} {
  set cells [get_cells [$inst getName]]
  if {[llength $cells] != 1} {
    utl::error FLW 934 "vt swap: [$inst getName] not found in the timer"
  }
  replace_cell $cells $cell
}

utl::teeStringBegin
report_check_types -max_slew
set text [utl::teeStringEnd]
if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $text -> slew_limit]} {
  utl::error FLW 931 "vt swap: no slew limit in the timer's report"
}
set slew_target [expr {$slew_limit * (1.0 - $::env(VT_SWAP_SLEW_MARGIN) / 100.0)}]

for {set round 0} {$round < 8} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend candidates {*}[path_drivers $path]
  }
  foreach inst [$block getInsts] {
    if {[lvt_twin $inst] eq "" || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] == 1 && [get_property $pin slew_max] > $slew_target} {
          lappend candidates $inst
        }
      }
    }
  }
  set changed {}
  set changed_now [dict create]
  foreach inst $candidates {
    set name [$inst getName]
    set twin [lvt_twin $inst]
    if {$twin eq "" || [dict exists $barred $name] || [dict exists $changed_now $name]} {
      continue
    }
    if {![dict exists $swapped $name]} {
      dict set swapped $name [[$inst getMaster] getName]
    }
    dict set changed_now $name 1
    swap $inst $twin
    lappend changed $inst
  }
  # swaps on the paths that now miss hold go back
  set reverted 0
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $hold_margin] {
    foreach inst [path_drivers $path] {
      set name [$inst getName]
      if {[dict exists $swapped $name] && ![dict exists $barred $name]} {
        swap $inst [dict get $swapped $name]
        dict unset swapped $name
        dict set barred $name 1
        incr reverted
      }
    }
  }
  utl::info FLW 932 "vt swap: round $round, [llength $changed] cells to a faster Vt, $reverted taken back,\
    setup [worst max] ps, hold [worst min] ps"
  if {[llength $changed] == 0} {
    break
  }
}
utl::info FLW 933 "vt swap: [dict size $swapped] cells to a faster Vt, [dict size $barred] barred by hold;\
  after, setup [worst max] ps, hold [worst min] ps"
report_check_types -max_slew -max_capacitance -violators

# The extraction above took the route's patch wires off this session's database, which
# sign-off's routing check then read as 16,717 M2 minimum-area misses on A. The swaps are
# written as a list, and vt_swap_apply.tcl makes them on the routed database in a session of
# its own.
set list [open $::env(RESULTS_DIR)/$::env(VT_SWAP_LIST) w]
foreach inst [$block getInsts] {
  if {[dict exists $swapped [$inst getName]]} {
    puts $list [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $list
