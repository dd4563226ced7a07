# Ray slice, scan shift mode. Times in ps, capacitance in fF.

# clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift mode: scan_en is held high, which also forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so their delays carry a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port is held to 4000 ps in and out of the 10000 ps shift cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget_max 4000
set budget_min 0

# reset and scan chains
set_input_delay {*}$outside -max $budget_max [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -min $budget_min [get_ports {rst_n scan_in*}]
set_output_delay {*}$outside -max $budget_max [get_ports scan_out*]
set_output_delay {*}$outside -min $budget_min [get_ports scan_out*]

# ray opens and candidates
set_input_delay {*}$outside -max $budget_max [get_ports {alloc_* cand_valid* cand_hit* cand_last* cand_row* cand_dist* cand_prim* cand_inst* cand_type*}]
set_input_delay {*}$outside -min $budget_min [get_ports {alloc_* cand_valid* cand_hit* cand_last* cand_row* cand_dist* cand_prim* cand_inst* cand_type*}]
set_output_delay {*}$outside -max $budget_max [get_ports cand_credit]
set_output_delay {*}$outside -min $budget_min [get_ports cand_credit]

# links with the batch partition
set_input_delay {*}$outside -max $budget_max [get_ports {ready_credit gather_req_valid* gather_req_row* gather_req_slot* result_valid* result_row* result_slot* result_action* result_dist*}]
set_input_delay {*}$outside -min $budget_min [get_ports {ready_credit gather_req_valid* gather_req_row* gather_req_slot* result_valid* result_row* result_slot* result_action* result_dist*}]
set_output_delay {*}$outside -max $budget_max [get_ports {ready_valid ready_flush ready_row* ready_slot* ready_type* gather_req_credit* gather_rsp_* result_credit}]
set_output_delay {*}$outside -min $budget_min [get_ports {ready_valid ready_flush ready_row* ready_slot* ready_type* gather_req_credit* gather_rsp_* result_credit}]

# finished rays and status
set_input_delay {*}$outside -max $budget_max [get_ports hit_credit]
set_input_delay {*}$outside -min $budget_min [get_ports hit_credit]
set_output_delay {*}$outside -max $budget_max [get_ports {hit_valid hit_row* hit_found hit_terminated hit_dist* hit_prim* hit_inst* status_*}]
set_output_delay {*}$outside -min $budget_min [get_ports {hit_valid hit_row* hit_found hit_terminated hit_dist* hit_prim* hit_inst* status_*}]
