# Before global routing: clock layers, the channels between slices, and the legalization that
# repair at this stage calls

# Clock nets on M5 to M7. Horizontal clock wire then runs on M6, about 12 ohm/um against 20 on
# M4, and the trunk's 460 um to slice 3 is mostly horizontal. set_rc.tcl estimates clock
# wires on the same layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7

# M4 and M6 keep 20% of their tracks for the detailed router, against the platform's 25%. With
# 25%, revision A's global route ended with 69 overflowed edges (68 on M6, one track each) in a
# single gcell column of the north strip at x = 244.8 um, where the via landings of an M5 strap
# pair cut M6 tracks above the candidate distribution's densest rows (263 hold buffers and 107
# scan flops in 10 x 13 um), while M6 as a whole carried 11% and M4 18% of their capacity.
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.20

# The router keeps a clock net that drives only buffers on those layers in its first pass, but
# the extra iterations that clear that pass's overflow reroute every net crossing an
# overflowed edge, and the north-strip feeds, then fed up the channels between slices, came
# back on M2 and M3 there (680 ps edges at their taps). The channels hold no rows and no pins,
# so M2 to M4 are taken out of them: whatever runs north and south there keeps to M5 and M7.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ray_slice"} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  set channel [list [ord::dbu_to_microns [[$west getBBox] xMax]] [ord::dbu_to_microns [[$west getBBox] yMin]] \
    [ord::dbu_to_microns [[$east getBBox] xMin]] [ord::dbu_to_microns [[$west getBBox] yMax]]]
  foreach layer {M2 M3 M4} {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment 1.0
  }
}

# Net length in guides off the clock layers, for nets that drive buffers alone. Guides of a
# single gcell are pin access and are not counted.
proc clock_guides_off_range {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 0.0
    }
  }
  set tile [ord::microns_to_dbu 0.57]
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set span [expr {max([$box dx], [$box dy])}]
    if {[[$guide getLayer] getName] ni {M5 M6 M7} && $span > $tile + 10} {
      incr length $span
    }
  }
  return [ord::dbu_to_microns $length]
}

# report of the trunk's own nets after the main route
rename ::global_route ::stock_global_route
proc ::global_route {args} {
  ::stock_global_route {*}$args
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    return
  }
  set count 0
  set off {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clock_* [$net getName]]} {
      continue
    }
    incr count
    set length [clock_guides_off_range $net]
    if {$length > 0.0} {
      lappend off "[$net getName] [format %.1f $length]"
    }
  }
  utl::info FLW 976 "clock trunk: $count nets, [llength $off] with guides off M5 to M7\
    [expr {[llength $off] ? "(um: [join $off {, }])" : ""}]"
}

# The flow legalizes after its design and timing repair here without arguments, and the
# default displacement left 9 of 1,419 hold buffers unplaced (DPL-0036), since repair puts
# buffers over the partitions, up to 71 um from a legal row. Every call at this stage takes
# the placement stage's displacement, and the collector's new buffers join its fence first.
rename ::detailed_placement ::stock_detailed_placement
proc ::detailed_placement {args} {
  source $::env(TOP_FLOW_DIR)/fence_hit.tcl
  ::stock_detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS)
}
