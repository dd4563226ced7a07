# One buffer on a clock net, built in the database, so that the loads are found by their
# database names (inst/pin) and never through the timer's name escapes. Without loads it
# takes every load of the net. Returns the new net's name, the buffer's with _out.
proc clock_buffer {cell name net_name location {loads {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set input [$block findNet $net_name]
  if {$master eq "NULL" || $input eq "NULL"} {
    utl::error FLW 955 "clock buffer $name: no cell $cell or no net $net_name"
  }

  set moved {}
  if {[llength $loads]} {
    foreach load $loads {
      set slash [string last / $load]
      set inst [$block findInst [string range $load 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $load [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL"} {
        utl::error FLW 956 "clock buffer $name: no pin $load"
      }
      lappend moved $iterm
    }
  } else {
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        lappend moved $iterm
      }
    }
  }

  set inst [odb::dbInst_create $block $master $name]
  lassign $location x y
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  # The output net is not named like the buffer: a Verilog module holds nets and instances in
  # one name space, and the sign-off's netlist reader stops on a net and a cell of one name.
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return [$output getName]
}
