# Timing of one saved stage at each corner, with the clock tree's latency and
# skew and the partition's cell area

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DATABASE) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  spef {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(REPORT_SPEF)
    }
  }
  default { utl::error FLW 940 "report: unknown parasitics $::env(REPORT_PARASITICS)" }
}

source [file join [file dirname [info script]] corner_summary.tcl]
corner_summary $::env(REPORTS_DIR)/$::env(REPORT_NAME)
