# Netlist and estimated parasitics of a placed database, for flat timing before routing
# openroad -exit scripts/placed_views.tcl with DATABASE, LIBERTY, NETLIST and SPEF set

foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_db $::env(DATABASE)

# the flow's wire values, clocks on M5
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow common set_rc.tcl]
estimate_parasitics -placement -spef_file $::env(SPEF)

source [file join [file dirname [info script]] floating_port_nets.tcl]
rename_floating_port_nets
write_verilog $::env(NETLIST)
