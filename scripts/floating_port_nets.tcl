# Renames each net that carries a port's name but not the port, before write_verilog.
# Scan stitching moves a scan_out port to the chain's last flop and leaves the old port
# net behind under the port's name, so the Verilog would join it to the port and show
# its driver (a buffer of a tie cell) as a second driver of the port.

proc rename_floating_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      $net rename "${name}_floating"
      incr renamed
    }
  }
  puts "renamed $renamed floating nets that carried a port's name"
}
