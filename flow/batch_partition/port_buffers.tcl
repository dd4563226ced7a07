# Port buffers beside their pins
#
# The global placer leaves a port buffer anywhere along the line between its pin
# and its logic, and it put most of them by the logic, up to 235 um from the pin.
# The wire between buffer and pin is then the long one, and repair does not
# buffer a net that ends on a port: the routed output buffers reached 0.389 ns of
# slew at SS against 0.32 ns. Each buffer is moved to its pin, so that the long
# wire is an inner net, which repair buffers like any other. Detailed placement
# legalizes the moved buffers.

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }

  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 962 "port buffers: $moved moved beside their pins"
