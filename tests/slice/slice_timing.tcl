# Rough timing of the synthesized slice at SS: buffered, no placement, so wires are ignored
set build $::env(SLICE_SYNTH)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach group {AO OA SIMPLE INVBUF} {
  read_liberty $build/asap7sc7p5t_${group}_RVT_SS.lib
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $build/ray_slice.v
link_design ray_slice

initialize_floorplan -utilization 30 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/setRC.tcl

create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty 35 [all_clocks]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay 0 -clock core_clk [all_outputs]
set_max_fanout 16 [current_design]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

repair_design -pre_placement -buffer_gain 4
repair_timing -setup -skip_pin_swap -setup_margin 0 -max_passes 200

report_wns
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {net fanout} -digits 0 > $build/timing_paths.txt
report_checks -path_delay max -through [get_nets u_update.s3_take_ahead] -fields {net fanout} -digits 0 > $build/timing_stage3.txt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end > $build/timing_end.txt
report_checks -path_delay max -to [get_pins -hierarchical */D] -group_path_count 12 -endpoint_path_count 1 -fields {net fanout} -digits 0 > $build/timing_flops.txt
