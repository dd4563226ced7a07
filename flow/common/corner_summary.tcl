# Setup and hold at each corner, clock latency and skew, cells and area

proc corner_slack {scene delay} {
  set worst ""
  set failing 0
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    incr failing
    set total [expr {$total + $slack}]
  }
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] 0]
  if {$path ne ""} {
    set worst [get_property $path slack]
  }
  return [list $worst $total $failing]
}

proc corner_summary {file} {
  set report [open $file w]
  foreach scene $::env(CORNERS) {
    foreach delay {max min} label {setup hold} {
      lassign [corner_slack $scene $delay] worst total failing
      puts $report [format "%-5s %-6s WNS %8.1f ps  TNS %10.1f ps  failing %d" $label $scene $worst $total $failing]
    }
  }
  close $report

  foreach scene $::env(CORNERS) {
    report_clock_latency -scenes $scene -digits 1 >> $file
    report_clock_skew -scenes $scene -digits 1 >> $file
  }
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $file

  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set report [open $file a]
  puts $report [format "cells %d, cell area %.1f um2" $cells $area]
  close $report
  puts [exec cat $file | head -8]
}
