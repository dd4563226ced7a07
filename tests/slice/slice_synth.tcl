# Quick synthesis of one ray slice for cell count and logic depth, run with yosys -c
yosys -import

set build $::env(SLICE_SYNTH)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# standard cells at SS, RVT, and the two SRAM macros as black boxes
set libs {}
foreach group {AO OA SIMPLE INVBUF} {
  set packed [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
  set plain $build/asap7sc7p5t_${group}_RVT_SS.lib
  exec gunzip -c $packed > $plain
  lappend libs $plain
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
lappend libs $seq_lib
foreach lib $libs {
  read_liberty -lib $lib
}
read_liberty -lib $lib_dir/fakeram_256x64.lib
read_liberty -lib $lib_dir/fakeregfile_128x64.lib

# a generated package copy can stand in for rtl/hs_pkg.sv to size PENDING
set package rtl/hs_pkg.sv
if {[info exists ::env(SLICE_PACKAGE)]} {
  set package $::env(SLICE_PACKAGE)
}

read_slang --top ray_slice \
  $package rtl/slice_pkg.sv flow/cells/clock_gate.v \
  rtl/sram_2p_128x64.sv rtl/sram_1p_256x64.sv \
  rtl/slice_busy_table.sv rtl/slice_side_buffer.sv rtl/slice_admission.sv \
  rtl/slice_cand_queue.sv rtl/slice_result_queue.sv rtl/slice_gather.sv \
  rtl/slice_ungathered.sv rtl/slice_memories.sv rtl/slice_rmw.sv \
  rtl/slice_update.sv rtl/ray_slice.sv

hierarchy -check -top ray_slice
synth -top ray_slice -flatten
dfflibmap -liberty $seq_lib -dont_use *x1p*_ASAP7* -dont_use SDF* -dont_use ICG*

set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}
abc {*}$abc_libs -D 1176 -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt_clean -purge

tee -o $build/stat.txt stat {*}$abc_libs -liberty $lib_dir/fakeram_256x64.lib -liberty $lib_dir/fakeregfile_128x64.lib
tee -o $build/depth.txt ltp -noff
write_verilog -noattr $build/ray_slice.v
