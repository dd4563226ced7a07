# Bad input for scripts/block_targets.py: a partition database whose RVT cells
# all become their SLVT twins, which lifts the block's SLVT share past 32%.
# openroad -exit tests/cases/block_targets_faults.tcl with FAULT_IN and FAULT_OUT set.

read_db $::env(FAULT_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] && [$db findMaster $twin] ne "NULL"} {
    $inst swapMaster [$db findMaster $twin]
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(FAULT_OUT)
