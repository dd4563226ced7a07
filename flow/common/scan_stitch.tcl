# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set max_length 500

# one chain for each scan_in bit
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set last_out [$block findBTerm "scan_out\[[expr {$chain_count - 1}]\]"]
set extra_out [$block findBTerm "scan_out\[$chain_count\]"]
if {$chain_count == 0 || $last_out eq "NULL" || $extra_out ne "NULL"} {
  utl::error FLW 920 "scan stitch: scan_in and scan_out widths differ or are zero"
}
set scan_enable [[$block findBTerm scan_en] getNet]

# flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
set length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$length > $max_length} {
  utl::error FLW 921 "scan stitch: $flop_count flops need chains of $length, over $max_length"
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach scan_out straight from an asynchronous input.
proc scan_first_stage {inst} {
  return [regexp {(^|[./])stage1(_reg)?(\$|\[|$)} [$inst getName]]
}

# Chain k takes the k-th of equal vertical strips, west to east, up its west
# half and down its east half, so that both ends lie at the south.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set strip [lrange $flops [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [lmap flop [concat $up $down] {lindex $flop 0}]
  if {[llength $order] > 1 && [scan_first_stage [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  lappend chains $order
}

# The flow has buffered the ports before this step, so the tied scan_out
# already has its output buffer, fed from the tie cell. That buffer now takes
# the chain's last flop, which also feeds logic, and the tie cell goes once
# nothing else reads it. A port without a buffer gets a new one beside it.
proc scan_port_buffer {block out port_net chain_net} {
  set buffer NULL
  if {$port_net ne "NULL"} {
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && [llength [$port_net getITerms]] == 1} {
      set buffer [$driver getInst]
    }
  }

  if {$buffer eq "NULL"} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_[$out getId]"]
    set old_net $port_net
    set port_net [odb::dbNet_create $block "scan_out_port_[$out getId]"]
    $out disconnect
    $out connect $port_net
    [$buffer findITerm Y] connect $port_net
    set core [$block getCoreArea]
    set box [$out getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    set old_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $chain_net

  # tie cell with no reader left
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set readers [lsearch -all -inline -not [lmap iterm [$old_net getITerms] {$iterm isOutputSignal}] 1]
    set driver [$old_net getFirstOutput]
    if {[llength $readers] == 0 && $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set order [lindex $chains $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach inst $order {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # scan_out leaves its tie cell for the last flop's output
  set out [$block findBTerm "scan_out\[$k\]"]
  set port_net [$out getNet]
  scan_port_buffer $block $out $port_net $previous
  puts $report "chain $k: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report
utl::info FLW 922 "scan stitch: $flop_count flops in $chain_count chains of at most $length"
