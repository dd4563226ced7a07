# Optional steps of the ECO on a routed database (eco.tcl), each switched on by a variable
# of its own, so that a level's ECO takes only those that its routed result needs.

# ECO_SUPPLY_MARKER_STACKS = 1: a marker of the source route between a supply net and a
# signal wire on M3 goes with the supply's via stack under it. The rails on M2 reach the M5
# straps through a stack of V2, an M3 pad, V3 and V4 at every rail that a strap crosses; a
# stack whose M3 pad touches the marker is taken out (its vias and pads), and the rail keeps
# the stacks of the other straps. In the batch partition's base route three such markers
# stood from the 30th iteration to the last, 10 passes that ripped up every net (run record:
# Far register clock pins at the top, and a light ECO on the batch partition).
proc eco_supply_marker_stacks {block marker_report} {
  set dbu [$block getDbUnitsPerMicron]
  set removed 0
  set markers 0
  set stream [open $marker_report]
  set sources {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
      continue
    }
    set supply ""
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(VDD|VSS)$} $source -> name]} {
        set supply $name
      }
    }
    set sources {}
    if {$supply eq "" || $layer ne "M3"} {
      continue
    }
    incr markers
    set net [$block findNet $supply]
    set mx0 [expr {round($x0 * $dbu)}]
    set my0 [expr {round($y0 * $dbu)}]
    set mx1 [expr {round($x1 * $dbu)}]
    set my1 [expr {round($y1 * $dbu)}]
    # the supply's M3 pads that touch the marker, and the centres of their stacks
    set centres {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M3"} {
          continue
        }
        if {[$box xMax] < $mx0 || [$box xMin] > $mx1 || [$box yMax] < $my0 || [$box yMin] > $my1} {
          continue
        }
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $centres] != 1} {
      utl::error FLW 1001 "eco: $supply marker at ($x0, $y0) on M3 touches [llength $centres] supply pads, not one"
    }
    lassign [lindex $centres 0] cx cy
    # Every via and pad of the stack shares its centre to within a grid step; the M2 rail
    # and the M5 strap do not (a strap is centred on its own length).
    set doomed {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set bx [expr {([$box xMin] + [$box xMax]) / 2}]
        set by [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($bx - $cx) > 2 || abs($by - $cy) > 2} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          set via_name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
          if {![regexp {^VIA(23|34|45)_} $via_name]} {
            utl::error FLW 1002 "eco: via $via_name in the $supply stack at ($x0, $y0) is not between M2 and M5"
          }
        } elseif {[[$box getTechLayer] getName] ni {M3 M4}} {
          utl::error FLW 1003 "eco: a [[$box getTechLayer] getName] shape of $supply is centred on the stack at ($x0, $y0)"
        }
        lappend doomed $box
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
    utl::info FLW 1004 "eco: $supply stack at ([format %.3f [expr {$cx / double($dbu)}]],\
      [format %.3f [expr {$cy / double($dbu)}]]) um taken out ([llength $doomed] shapes)"
    incr removed
  }
  close $stream
  utl::info FLW 1005 "eco: $markers supply markers on M3, $removed supply stacks taken out"
}

# ECO_CLOCK_REHOOK = 1: a register whose clock comes from the global-route repair's long-wire
# buffers (wire*) on a clock net, not from a buffer of the tree, moves to the nearest leaf
# net of the same tree root, if that leaf's buffer lies within ECO_CLOCK_REHOOK_UM (30 um
# unless set). In the batch partition u_result.read_ptr[1], 100 um east of its leaf buffer,
# was clocked through two such buffers 62 ps after the mean of the port registers (at most
# 58.8 ps), the latest clock pin of the partition. Repair buffers left without a load go.
proc eco_clock_rehook {block} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {30.0 * $dbu}]
  if {[info exists ::env(ECO_CLOCK_REHOOK_UM)] && $::env(ECO_CLOCK_REHOOK_UM) ne ""} {
    set reach [expr {$::env(ECO_CLOCK_REHOOK_UM) * $dbu}]
  }
  # leaf nets by root: clkbuf_leaf_N_ROOT drives clknet_leaf_N_ROOT
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict lappend leaves $root [list $inst [$iterm getNet]]
      }
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match wire* [[$driver getInst] getName]]} {
        continue
      }
      # up through the wire buffers to the leaf buffer, for the root's name
      set up $driver
      set chain {}
      while {$up ne "NULL" && [string match wire* [[$up getInst] getName]]} {
        lappend chain [$up getInst]
        set feed NULL
        foreach other [[$up getInst] getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            set feed [$other getNet]
          }
        }
        set up [expr {$feed eq "NULL" ? "NULL" : [$feed getFirstOutput]}]
      }
      if {$up eq "NULL" || ![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [[$up getInst] getName] -> root]} {
        utl::warn FLW 1006 "eco: [$inst getName] is clocked through [llength $chain] repair buffers from no leaf of the tree; left"
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance $reach
      foreach leaf [dict get $leaves $root] {
        lassign $leaf leaf_inst leaf_net
        set box [$leaf_inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance <= $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        utl::warn FLW 1007 "eco: no leaf of $root within reach of [$inst getName]; left"
        continue
      }
      lassign $best leaf_inst leaf_net
      $iterm disconnect
      $iterm connect $leaf_net
      utl::info FLW 1008 "eco: [$inst getName] from [$net getName] (behind [llength $chain] repair buffers)\
        to [$leaf_net getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its buffer"
      incr moved
    }
  }
  # repair buffers on clock nets that drive nothing now, from the loads up
  set gone 1
  set removed 0
  while {$gone} {
    set gone 0
    foreach inst [$block getInsts] {
      if {![string match wire* [$inst getName]]} {
        continue
      }
      set out NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set out [$iterm getNet]
        }
      }
      if {$out eq "NULL" || [$out getSigType] ne "CLOCK" || [llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set gone 1
    }
  }
  utl::info FLW 1009 "eco: $moved register clock pins moved to a leaf, $removed repair buffers without a load taken out"
}

# ECO_VT_SLEW = 1: before the repair, a cell that drives a pin over the slew limit less
# SLEW_MARGIN (percent) takes its fastest twin of the same footprint (RVT to SLVT, LVT to
# SLVT), so that its wires stay. Registers are swapped too; the hold repair that follows
# times their paths at the fast corner. What is left goes to repair_design. In the batch
# partition such swaps brought 242 pins over the limit at SS down to 88 on the sign-off's
# parasitics; repair_design alone, at the flow's margin, had inserted 769 buffers (run
# record: Far register clock pins at the top, and a light ECO on the batch partition).
proc eco_vt_slew {block} {
  set margin 0
  if {[info exists ::env(SLEW_MARGIN)] && $::env(SLEW_MARGIN) ne ""} {
    set margin $::env(SLEW_MARGIN)
  }
  utl::teeStringBegin
  report_check_types -max_slew
  set text [utl::teeStringEnd]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $text -> limit]} {
    utl::error FLW 1010 "eco: no slew limit in the timer's report"
  }
  set target [expr {$limit * (1.0 - $margin / 100.0)}]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    set over 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[llength $pin] == 1 && [get_property $pin slew_max] > $target} {
          set over 1
        }
      }
    }
    if {$over} {
      replace_cell [get_cells [$inst getName]] ${base}_ASAP7_75t_SL
      incr swapped
    }
  }
  utl::info FLW 1011 "eco: $swapped drivers of pins over [format %.1f $target] ps of slew to SLVT"
}

# ECO_FAR_CLOCK_UM (um): a register clock pin further than that from the buffer that drives
# its clock net gets a copy of that buffer beside it, fed from the buffer's own input, as the
# SRAMs far from their leaf get one in the partitions' ECO (eco.tcl). The pins of one net go
# to one copy, at their centre. On the top's new layout the leaf clknet_1_1_0_clock_tap_
# middle_plain_out of revision A reached u_regs/cull_in[3] 112 um east of its buffer and its
# 15 other registers, and that pin read 122.6 ps of clock slew at TT (at most 60); revision
# B's leaf clknet_2_2_0_clock_tap_middle_plain_out read 82.4 ps on u_regs/init_done_in[2]
# (run record: Reset edges at the ports, and ECO routes from a fresh global route). Returns
# the new buffers.
proc eco_far_clock_pins {block far_um} {
  set dbu [$block getDbUnitsPerMicron]
  set far [expr {$far_um * $dbu}]
  set core [$block getCoreArea]
  set far_pins [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set box [[$driver getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance > $far} {
        dict lappend far_pins [$net getName] $iterm
      }
    }
  }
  set count 0
  set made {}
  dict for {net_name pins} $far_pins {
    set net [$block findNet $net_name]
    set leaf_buffer [[$net getFirstOutput] getInst]
    set feed NULL
    foreach iterm [$leaf_buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set feed [$iterm getNet]
      }
    }
    if {$feed eq "NULL"} {
      utl::error FLW 1012 "eco: [$leaf_buffer getName] has no input net"
    }
    set master [$leaf_buffer getMaster]
    set buffer [odb::dbInst_create $block $master "far_clock_buffer_$count"]
    set clock_net [odb::dbNet_create $block "far_clock_$count"]
    $clock_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $feed
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $clock_net
      }
    }
    set sum_x 0
    set sum_y 0
    set names {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $clock_net
      lappend names [[$iterm getInst] getName]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 1013 "eco: [llength $pins] clock pins of $net_name beyond $far_um um from [$leaf_buffer getName]\
      to [$buffer getName], fed from [$feed getName]: $names"
    lappend made $buffer
    incr count
  }
  utl::info FLW 1014 "eco: $count copies of clock buffers beside far register clock pins"
  return $made
}

# ECO_PORT_HOLD_FAST_MEAN = 1: input hold judged against the fast corner's own mean clock
# arrival. The SDC's port budgets count from the register nearest the mean clock arrival at
# every corner loaded (at_mean_arrival of the sign-off's sdc.tcl). With the slow and fast
# corners in one session that is a register between both means, while sign-off, one corner a
# session, takes the one nearest the fast corner's own mean. Where the session's register
# arrives later at the fast corner than that mean, the session sees every input hold path that
# much better than sign-off does (8.3 ps in the batch partition's first ECO round, where
# sign-off read -11.6 ps on ready_row[7] and the flow -3.3 ps). The registers that such paths
# reach within that difference and the hold margin get it as extra hold uncertainty on their
# clock pins, so that the repair gives those paths the delay that sign-off asks for.
proc eco_port_hold_fast_mean {clock sdc margin} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if {![regexp {set_clock_uncertainty -hold (\S+) \[get_clocks } $text -> base]} {
    utl::error FLW 1020 "eco: no hold uncertainty of a clock in $sdc"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set chosen ""
  foreach key [array names ::clock_arrival::chosen "$name,*"] {
    set chosen $::clock_arrival::chosen($key)
  }
  if {$chosen eq "" || ![dict exists $means fast]} {
    utl::error FLW 1021 "eco: no reference register of $name's port budgets, or no fast corner"
  }
  set at [::clock_arrival::at_vertex [lindex [$chosen vertices] 0] rise 1]
  set late [sta::time_sta_ui [expr {[dict get $at $name fast] - [dict get $means fast]}]]
  utl::info FLW 1022 "eco: the port budgets' register [sta::get_full_name $chosen] arrives\
    [format %.1f $late] ps after the fast corner's mean"
  if {$late <= 0} {
    return
  }
  set clock_pins {}
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -corner fast -from [all_inputs] \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$late + $margin}]] {
    set endpoint [get_property $path_end endpoint]
    if {$worst eq ""} {
      set worst [list $endpoint [get_property $path_end slack]]
    }
    foreach pin [get_pins -of_objects [$endpoint instance]] {
      if {[get_property $pin is_register_clock]} {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }
  if {![dict size $clock_pins]} {
    utl::info FLW 1023 "eco: no input hold path within [format %.1f [expr {$late + $margin}]] ps at the fast corner"
    return
  }
  set_clock_uncertainty -hold [expr {$base + $late}] [dict values $clock_pins]
  # The timer must now read the worst such path that much worse, or the step did nothing.
  lassign $worst endpoint before
  set after [get_property [lindex [find_timing_paths -path_delay min -corner fast -from [all_inputs] \
                                     -to $endpoint] 0] slack]
  if {abs(($before - $after) - $late) > 0.05} {
    utl::error FLW 1024 "eco: extra hold uncertainty on [get_full_name $endpoint] read\
      [format %.2f [expr {$before - $after}]] ps, not [format %.2f $late]"
  }
  utl::info FLW 1025 "eco: [dict size $clock_pins] register clock pins on input hold paths get [format %.1f $late] ps\
    of extra hold uncertainty ([get_full_name $endpoint] [format %.1f $before] -> [format %.1f $after] ps)"
}

# ECO_SLEW_FOCUS_MARGIN (percent): the nets with a pin over the slew limit less SLEW_MARGIN
# on the source's extracted wires are repaired alone, to that larger margin, before the
# repair of every net at SLEW_MARGIN; every other signal net is held (dont_touch) meanwhile.
# Routed incrementally, the batch partition's second round rerouted nets that it had not
# changed: two nets of ten loads each behind BUFx2 port buffers read 250 and 201 ps at SS on
# the first round's wires and 344 and 337 ps on the second's, over the 320 ps limit (run
# record: The batch partition's light ECO routed from a fresh global route, and a second
# round). A net repaired to just under the limit has no room for such a change.
proc eco_slew_focus {block} {
  set margin 0
  if {[info exists ::env(SLEW_MARGIN)] && $::env(SLEW_MARGIN) ne ""} {
    set margin $::env(SLEW_MARGIN)
  }
  set focus $::env(ECO_SLEW_FOCUS_MARGIN)
  if {![string is double -strict $focus] || $focus <= $margin} {
    utl::error FLW 1026 "eco: ECO_SLEW_FOCUS_MARGIN '$focus' is not a margin over SLEW_MARGIN ($margin)"
  }
  utl::teeStringBegin
  report_check_types -max_slew
  set text [utl::teeStringEnd]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $text -> limit]} {
    utl::error FLW 1027 "eco: no slew limit in the timer's report"
  }
  set target [expr {$limit * (1.0 - $margin / 100.0)}]
  set focused {}
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set over 0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1 && [get_property $pin slew_max] > $target} {
        set over 1
        break
      }
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      utl::error FLW 1028 "eco: net [$net getName] not found in the timer"
    }
    if {$over} {
      lappend focused $sta_net
    } else {
      lappend held $sta_net
    }
  }
  utl::info FLW 1029 "eco: [llength $focused] nets with a pin over [format %.1f $target] ps of slew\
    repaired alone to a margin of $focus%"
  if {![llength $focused]} {
    return
  }
  foreach sta_net $held {
    rsz::set_dont_touch_net $sta_net 1
  }
  log_cmd repair_design -verbose -slew_margin $focus -cap_margin $focus
  foreach sta_net $held {
    rsz::set_dont_touch_net $sta_net 0
  }
}
