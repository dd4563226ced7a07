# Before clock tree synthesis: the core clock's own trunk from the southwest corner to the
# link channel, the matched branches to the partitions' clock pins, and the taps from which
# the tree builder grows the top's register trees. Positions come from the placed
# partitions and registers, so the script serves both revisions.

set block [ord::get_db_block]
set trunk_cell BUFx24_ASAP7_75t_L
set tap_cell BUFx16f_ASAP7_75t_L

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

source [file join [file dirname [info script]] clock_buffer.tcl]

# partitions and their clock pins
set slices {}
set batch ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ray_slice { lappend slices [$inst getName] }
    batch_partition { set batch [$inst getName] }
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4 || $batch eq ""} {
  utl::error FLW 950 "clock trunk: expected four slices and one batch partition, found $slices $batch"
}
foreach inst [concat $slices $batch] {
  set clock_pin($inst) [pin_center [[$block findInst $inst] findITerm core_clk]]
}

# The junction lies in the middle of the link channel, above the batch partition's clock pin.
set batch_box [[$block findInst $batch] getBBox]
set slice_box [[$block findInst [lindex $slices 0]] getBBox]
set channel_south [ord::dbu_to_microns [$batch_box yMax]]
set channel_north [ord::dbu_to_microns [$slice_box yMin]]
set channel_y [expr {($channel_south + $channel_north) / 2}]
set junction_x [lindex $clock_pin($batch) 0]
set west_edge [ord::dbu_to_microns [$batch_box xMin]]
set east_edge [ord::dbu_to_microns [$batch_box xMax]]
set north_edge [ord::dbu_to_microns [$slice_box yMax]]

# The synthesized clock gates are the smallest ICG, whose output then drives the tree's root
# over a long wire. They take a stronger one of the same function.
set gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_cell
  }
}

# The top's own sinks, by region and kind. Clock gates get a tap of their own, so that the
# tree builder's trees behind them and the plain registers' trees can be balanced apart.
set regions {west east north middle}
foreach region $regions {
  set sinks($region,plain) {}
  set sinks($region,gated) {}
}
foreach iterm [[$block findNet core_clk] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [pin_center $iterm] x y
  if {$x < $west_edge} {
    set region west
  } elseif {$x > $east_edge} {
    set region east
  } elseif {$y > $north_edge} {
    set region north
  } else {
    set region middle
  }
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gated" : "plain"}]
  lappend sinks($region,$kind) "[$inst getName]/[[$iterm getMTerm] getName]"
}

proc sink_center {pins} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] \
      findITerm [string range $pin [expr {$slash + 1}] end]]
    lassign [pin_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# trunk: into the west column, north to the channel, east along it to the junction, one
# buffer about every 100 um
set west_x [expr {([ord::dbu_to_microns [[$block getCoreArea] xMin]] + $west_edge) / 2}]
set entry_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_y [ord::dbu_to_microns [expr {([$entry_box yMin] + [$entry_box yMax]) / 2}]]
set stops [list [list $west_x $entry_y] [list $west_x $channel_y]]
set run [expr {$junction_x - $west_x}]
set legs [expr {int(ceil($run / 100.0))}]
for {set leg 1} {$leg <= $legs} {incr leg} {
  lappend stops [list [expr {$west_x + $run * $leg / $legs}] $channel_y]
}
set net core_clk
set index 0
foreach stop $stops {
  set net [clock_buffer $trunk_cell clock_trunk_$index $net $stop]
  if {$index == 1} {
    set west_feed $net
  }
  incr index
}
set junction $net
utl::info FLW 951 "clock trunk: [llength $stops] buffers to the junction at\
  ([format %.3f $junction_x], [format %.3f $channel_y])"

# Slices: the junction feeds two branch points midway between slices 0 and 1 and between
# slices 2 and 3, and each of these two drop buffers under its slices' pins. Every slice is
# then the same wire length from the junction.
set drop_y [expr {$channel_north - 1.5}]
foreach pair {{0 1} {2 3}} side {west east} {
  set first [lindex $slices [lindex $pair 0]]
  set second [lindex $slices [lindex $pair 1]]
  set branch_x [expr {([lindex $clock_pin($first) 0] + [lindex $clock_pin($second) 0]) / 2}]
  set branch [clock_buffer $trunk_cell clock_branch_$side $junction [list $branch_x $channel_y] \
    [list $first/core_clk $second/core_clk]]
  foreach slice [list $first $second] {
    clock_buffer $trunk_cell clock_drop_$slice $branch [list [lindex $clock_pin($slice) 0] $drop_y] \
      [list $slice/core_clk]
  }
}

# The batch partition's pin lies just under the junction. Two stages stand for the slices'
# branch and drop, and the balance after the tree pads the rest.
set pad_y [expr {$channel_south + 1.5}]
set batch_net [clock_buffer $trunk_cell clock_branch_batch $junction \
  [list [expr {$junction_x + 2.0}] $channel_y] [list $batch/core_clk]]
clock_buffer $trunk_cell clock_drop_$batch $batch_net [list $junction_x $pad_y] [list $batch/core_clk]

# Feeds of the top's regions: the north strip up the channel between slices 1 and 2, the
# hit collector's column along the link channel to the east, the west column from the
# trunk where it turns east, and the rest from the junction.
set feed(north) [clock_buffer $trunk_cell clock_feed_north $junction \
  [list [expr {$junction_x - 2.0}] $channel_y] [concat $sinks(north,plain) $sinks(north,gated)]]
set feed(east) [clock_buffer $trunk_cell clock_feed_east $junction \
  [list [expr {$east_edge - 2.0}] $channel_y] [concat $sinks(east,plain) $sinks(east,gated)]]
set feed(west) $west_feed
set feed(middle) $junction

# One tap for each region and kind, at the middle of its sinks. A plain tap's net is grown
# by the tree builder. A gated tap drives its clock gates directly, and the tree builder
# grows the nets behind them.
set tree_nets {}
set hit_group [$block findGroup hit_collector]
foreach region $regions {
  foreach kind {plain gated} {
    set pins $sinks($region,$kind)
    if {![llength $pins]} {
      continue
    }
    set name clock_tap_${region}_$kind
    set tap [clock_buffer $tap_cell $name $feed($region) [sink_center $pins] $pins]
    if {$kind eq "plain"} {
      lappend tree_nets $tap
    }
    if {$region eq "east" && $hit_group ne "NULL"} {
      $hit_group addInst [$block findInst $name]
    }
    utl::info FLW 952 "clock trunk: [llength $pins] $kind pins on $name"
  }
}

# The tree builder grows only the nets it is given: the plain taps, the clock gates' outputs
# and the fabric clock. Without that list it would also rebuild the trunk and add its own
# balance on top of the one after the tree.
lappend tree_nets fabric_clk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
# The tree builder skips a net that a buffer of its own list drives, so its list leaves out
# the taps' cell. It looks each net name up as written, so the names go in as one plain
# string.
set ::env(CTS_ARGS) "-repair_clock_nets -buf_list BUFx24_ASAP7_75t_L\
  -root_buf BUFx24_ASAP7_75t_L -clk_nets {[join $tree_nets { }]}"
utl::info FLW 953 "clock trunk: the tree builder takes [llength $tree_nets] nets"

# The flow legalizes right after the tree builder, before POST_CTS_TCL. The collector's new
# clock buffers must join its fence first, and the tree's buffers over the partitions need
# the placement stage's displacement, so that one call is wrapped and then restored.
rename ::detailed_placement ::stock_detailed_placement
proc ::detailed_placement {args} {
  rename ::detailed_placement {}
  rename ::stock_detailed_placement ::detailed_placement
  source $::env(TOP_FLOW_DIR)/fence_hit.tcl
  detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS)
}
