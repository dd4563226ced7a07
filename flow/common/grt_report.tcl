# Timing at each corner with the global routes' parasitics, which exist only
# inside this stage

source [file join [file dirname [info script]] corner_summary.tcl]
corner_summary $::env(REPORTS_DIR)/5_grt_timing.rpt
