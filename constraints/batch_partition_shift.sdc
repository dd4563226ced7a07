# Batch partition, scan shift mode. Times in ps, capacitance in fF.

# clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift mode: scan_en is held high, which also forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port is held to 4000 ps in and out of the 10000 ps shift cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget_max 4000
set budget_min 0

# reset, scan chains, configuration and status
set_input_delay {*}$outside -max $budget_max [get_ports {rst_n scan_in* cfg_*}]
set_input_delay {*}$outside -min $budget_min [get_ports {rst_n scan_in* cfg_*}]
set_output_delay {*}$outside -max $budget_max [get_ports {scan_out* status_*}]
set_output_delay {*}$outside -min $budget_min [get_ports {scan_out* status_*}]

# links with the slices
set_input_delay {*}$outside -max $budget_max [get_ports {ready_valid* ready_flush* ready_row* ready_slot* ready_type* gather_req_credit* gather_rsp_* result_credit*}]
set_input_delay {*}$outside -min $budget_min [get_ports {ready_valid* ready_flush* ready_row* ready_slot* ready_type* gather_req_credit* gather_rsp_* result_credit*}]
set_output_delay {*}$outside -max $budget_max [get_ports {ready_credit* gather_req_valid* gather_req_row* gather_req_slot* result_valid* result_row* result_slot* result_action* result_dist*}]
set_output_delay {*}$outside -min $budget_min [get_ports {ready_credit* gather_req_valid* gather_req_row* gather_req_slot* result_valid* result_row* result_slot* result_action* result_dist*}]

# dispatch and result ports
set_input_delay {*}$outside -max $budget_max [get_ports {disp_ready res_valid* res_ray* res_slot* res_action* res_dist*}]
set_input_delay {*}$outside -min $budget_min [get_ports {disp_ready res_valid* res_ray* res_slot* res_action* res_dist*}]
set_output_delay {*}$outside -max $budget_max [get_ports {disp_valid disp_type* disp_first disp_last disp_lane_valid* disp_ray* disp_slot* disp_dist* disp_prim* disp_inst* res_ready}]
set_output_delay {*}$outside -min $budget_min [get_ports {disp_valid disp_type* disp_first disp_last disp_lane_valid* disp_ray* disp_slot* disp_dist* disp_prim* disp_inst* res_ready}]
