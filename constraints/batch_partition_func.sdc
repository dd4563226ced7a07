# Batch partition, functional mode. Times in ps, capacitance in fF.

# clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port drivers and loads
# The partition's views are written without a driving cell, which the timing
# model would otherwise count into every arc.
if {![info exists ::env(PARTITION_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers. A path between
# partitions runs flop, channel, flop, so each side keeps 576 ps and leaves
# 600 ps to the other side and the channel.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget_max 600
set budget_min 0

# reset and scan enable
set_input_delay {*}$outside -max $budget_max [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min $budget_min [get_ports {rst_n scan_en}]

# Functional mode holds scan_en low. The flow sets SCAN_ENABLE_FREE to leave it
# free, because the scan-in checks depend on SE and need hold repair there.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # no scan shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only around a shift, which the shift mode times at 10 ns
  set_false_path -setup -from [get_ports scan_en]
}

# scan chains
set_input_delay {*}$outside -max $budget_max [get_ports scan_in*]
set_input_delay {*}$outside -min $budget_min [get_ports scan_in*]
set_output_delay {*}$outside -max $budget_max [get_ports scan_out*]
set_output_delay {*}$outside -min $budget_min [get_ports scan_out*]

# configuration and status
set_input_delay {*}$outside -max $budget_max [get_ports cfg_*]
set_input_delay {*}$outside -min $budget_min [get_ports cfg_*]
set_output_delay {*}$outside -max $budget_max [get_ports status_*]
set_output_delay {*}$outside -min $budget_min [get_ports status_*]

# handles from the slices
set_input_delay {*}$outside -max $budget_max [get_ports {ready_valid* ready_flush* ready_row* ready_slot* ready_type*}]
set_input_delay {*}$outside -min $budget_min [get_ports {ready_valid* ready_flush* ready_row* ready_slot* ready_type*}]
set_output_delay {*}$outside -max $budget_max [get_ports ready_credit*]
set_output_delay {*}$outside -min $budget_min [get_ports ready_credit*]

# gathers to the slices
set_output_delay {*}$outside -max $budget_max [get_ports {gather_req_valid* gather_req_row* gather_req_slot*}]
set_output_delay {*}$outside -min $budget_min [get_ports {gather_req_valid* gather_req_row* gather_req_slot*}]
set_input_delay {*}$outside -max $budget_max [get_ports {gather_req_credit* gather_rsp_*}]
set_input_delay {*}$outside -min $budget_min [get_ports {gather_req_credit* gather_rsp_*}]

# results and drops to the slices
set_output_delay {*}$outside -max $budget_max [get_ports {result_valid* result_row* result_slot* result_action* result_dist*}]
set_output_delay {*}$outside -min $budget_min [get_ports {result_valid* result_row* result_slot* result_action* result_dist*}]
set_input_delay {*}$outside -max $budget_max [get_ports result_credit*]
set_input_delay {*}$outside -min $budget_min [get_ports result_credit*]

# dispatch port
set_output_delay {*}$outside -max $budget_max [get_ports {disp_valid disp_type* disp_first disp_last disp_lane_valid* disp_ray* disp_slot* disp_dist* disp_prim* disp_inst*}]
set_output_delay {*}$outside -min $budget_min [get_ports {disp_valid disp_type* disp_first disp_last disp_lane_valid* disp_ray* disp_slot* disp_dist* disp_prim* disp_inst*}]
set_input_delay {*}$outside -max $budget_max [get_ports disp_ready]
set_input_delay {*}$outside -min $budget_min [get_ports disp_ready]

# result port
set_input_delay {*}$outside -max $budget_max [get_ports {res_valid* res_ray* res_slot* res_action* res_dist*}]
set_input_delay {*}$outside -min $budget_min [get_ports {res_valid* res_ray* res_slot* res_action* res_dist*}]
set_output_delay {*}$outside -max $budget_max [get_ports res_ready]
set_output_delay {*}$outside -min $budget_min [get_ports res_ready]
