# Rough register-to-register timing of the top's own logic at SS, RVT, on the quick netlist.
# No placement, ideal clocks and wire-load parasitics: a screen for deep logic, not sign-off.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog $::env(TOP_RTL_BUILD)/synth/top_own.v
link_design hit_scheduler

create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_groups -asynchronous -group core_clk -group fabric_clk
set_clock_uncertainty 35 [all_clocks]

source $platform/setRC.tcl
set_max_fanout 16 [current_design]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
repair_design
repair_timing -setup -setup_margin 0

report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -group_path_count 5 -format end
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max
