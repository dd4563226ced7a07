# Before the first legalization: the placement blockage over the rows under the batch
# partition becomes an exclusive region of the port buffers (feedthrough_buffers.tcl).

set block [ord::get_db_block]
if {[$block findRegion port_buffers] ne "NULL"} {
  return
}

set partition_south ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "batch_partition"} {
    set partition_south [[$inst getBBox] yMin]
  }
}
set found {}
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $partition_south} {
    lappend found $blockage
  }
}
if {[llength $found] != 1} {
  utl::error FLW 977 "port buffers: [llength $found] placement blockages under the batch partition, expected one"
}
set box [[lindex $found 0] getBBox]
set region [odb::dbRegion_create $block port_buffers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
odb::dbBlockage_destroy [lindex $found 0]

set group [odb::dbGroup_create $region port_buffers]
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]]} {
    $group addInst $inst
  }
}
utl::info FLW 978 "port buffers: [llength [$group getInsts]] in their region under the batch partition"
