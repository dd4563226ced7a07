# Clock nets below the clock gates route at normal spacing
#
# The tree builder gives the top nets of every gated subtree double spacing.
# The queue has 512 gates, so about a thousand such nets cross the queue's
# strips, where global routing overflowed horizontally. The partition's own
# trunk from core_clk keeps its rule.

set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[string match *core_clk* [$net getName]]} {
    continue
  }
  $net setNonDefaultRule NULL
  incr cleared
}
utl::info FLW 955 "global route: non-default rule taken off $cleared gated clock nets"

# Layer reserves
# The flow applies FASTROUTE_TCL at the floorplan stage only, so a change to
# the reserves would otherwise need a new floorplan and placement.
source $::env(FASTROUTE_TCL)

# Output port slew
# Routed port nets came out at about 1.34 times the global route's slew estimate
# (0.389 ns at sign-off against 0.290 ns, with the port buffers away from their
# pins). The buffers now stand at their pins (port_buffers.tcl), and the ports
# are held to 240 ps here as well, so that a long port net is repaired at global
# route with room for that gap.
set_max_transition 240 [all_outputs]
