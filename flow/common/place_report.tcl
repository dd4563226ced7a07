# Placed timing with ideal clocks, and the worst paths with their logic depth

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DATABASE) $::env(REPORT_SDC)
estimate_parasitics -placement

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $cells end] ne $inst} {
      lappend cells $inst
    }
  }
  return $cells
}

proc module_of {name} {
  if {[regexp {^([^.]+)\.} $name -> module]} {
    return $module
  }
  return "(top)"
}

set report [open $::env(REPORTS_DIR)/place_timing.rpt w]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report "setup WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps"
puts $report "hold WNS [format %.1f $hold_wns] ps (ideal clocks, before hold repair)"
puts $report ""
puts $report [format "%8s %5s  %-14s %-14s  %s" slack depth from to "start -> end"]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set cells [path_cells $path]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%8.1f %5d  %-14s %-14s  %s -> %s" [get_property $path slack] \
    [expr {max(0, [llength $cells] - 2)}] [module_of $start] [module_of $end] $start $end]
}
close $report

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  >> $::env(REPORTS_DIR)/place_timing.rpt
