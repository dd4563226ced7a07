# Final timing with the extracted parasitics read for each corner. The stock
# report reads the SPEF once, which left fast-corner hold a few ps away from
# sign-off's figure.

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] corner_summary.tcl]
corner_summary $::env(REPORTS_DIR)/6_final_corners.rpt
