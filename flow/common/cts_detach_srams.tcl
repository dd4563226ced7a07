# SRAM clock pins off the tree builder's nets
#
# The tree builder puts macro clock pins on a macro tree of their own, which
# clocked an SRAM well before its registers and left hold repair short of
# buffers. The pins are disconnected here and hung on the register tree once it
# is built (cts_post.tcl).

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}

utl::info FLW 931 "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
