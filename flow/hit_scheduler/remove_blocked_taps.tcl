# After tap insertion: taps under a placement blockage (the rows under the batch partition)
# fail the placement check, and no cell there needs them.

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] \
      && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
utl::info FLW 945 "$removed taps removed under placement blockages"
