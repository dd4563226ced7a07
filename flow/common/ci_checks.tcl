# CI checks of a placed partition, each read from a tool's own report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_DATABASE)

set failures {}

# Constraints as sign-off reads them, every name matching and every endpoint
# timed. The flow's own setting that leaves scan_en free is dropped here.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
utl::teeStringBegin
foreach sdc $::env(CI_SDC_FILES) {
  if {[catch {read_sdc $sdc} message]} {
    puts "ERROR $message"
  }
}
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|^ERROR} $line]} {
    lappend failures "constraint: $line"
  }
}

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    lappend failures "check_setup: $text"
  }
}

# macros: placed, fixed and legal
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro: [$inst getName] is [$inst getPlacementStatus]"
  }
}
utl::teeStringBegin
if {[catch {check_placement -verbose} message]} {
  puts "ERROR $message"
}
set placement_log [utl::teeStringEnd]
foreach line [split $placement_log "\n"] {
  if {[regexp {^\[(ERROR|WARNING) DPL-\d+\]|^ERROR} $line]} {
    lappend failures "placement: $line"
  }
}

# supplies: every cell on both nets, each net one connected grid
utl::teeStringBegin
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/ci_${net}_grid.rpt} message]} {
    puts "ERROR $net $message"
  }
}
set grid_log [utl::teeStringEnd]
foreach line [split $grid_log "\n"] {
  if {[regexp {^\[(ERROR|WARNING) PSM-\d+\]|^ERROR} $line]} {
    lappend failures "supply: $line"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL ci: $failure"
  }
  puts "FAIL ci: [llength $failures] faults"
  exit 1
}
puts "PASS ci: constraints match and time every endpoint, macros legal, supplies connected"
