# Scan swap at the floorplan: each DFFHQN becomes the SDFH of its drive and threshold voltage

set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "scan swap: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
  }

  # odb swaps masters only between equal pin lists, so the flop is rebuilt
  # under its own name. SE and SI stay open until the chains are stitched.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left > 0} {
  utl::error FLW 902 "scan swap: $left flops without a scan twin remain"
}
utl::info FLW 903 "scan swap: $swapped flops now SDFH"
