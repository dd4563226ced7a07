# Ray slice, functional mode. Times in ps, capacitance in fF.

# clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so their delays carry a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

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

# ray opens and candidates from the top
set_input_delay {*}$outside -max $budget_max [get_ports {alloc_* cand_valid* cand_hit* cand_last* cand_row* cand_dist* cand_prim* cand_inst* cand_type*}]
set_input_delay {*}$outside -min $budget_min [get_ports {alloc_* cand_valid* cand_hit* cand_last* cand_row* cand_dist* cand_prim* cand_inst* cand_type*}]
set_output_delay {*}$outside -max $budget_max [get_ports cand_credit]
set_output_delay {*}$outside -min $budget_min [get_ports cand_credit]

# handles to the batch partition
set_output_delay {*}$outside -max $budget_max [get_ports {ready_valid ready_flush ready_row* ready_slot* ready_type*}]
set_output_delay {*}$outside -min $budget_min [get_ports {ready_valid ready_flush ready_row* ready_slot* ready_type*}]
set_input_delay {*}$outside -max $budget_max [get_ports ready_credit]
set_input_delay {*}$outside -min $budget_min [get_ports ready_credit]

# gathers from the batch partition
set_input_delay {*}$outside -max $budget_max [get_ports {gather_req_valid* gather_req_row* gather_req_slot*}]
set_input_delay {*}$outside -min $budget_min [get_ports {gather_req_valid* gather_req_row* gather_req_slot*}]
set_output_delay {*}$outside -max $budget_max [get_ports {gather_req_credit* gather_rsp_*}]
set_output_delay {*}$outside -min $budget_min [get_ports {gather_req_credit* gather_rsp_*}]

# results and drops from the batch partition
set_input_delay {*}$outside -max $budget_max [get_ports {result_valid* result_row* result_slot* result_action* result_dist*}]
set_input_delay {*}$outside -min $budget_min [get_ports {result_valid* result_row* result_slot* result_action* result_dist*}]
set_output_delay {*}$outside -max $budget_max [get_ports result_credit]
set_output_delay {*}$outside -min $budget_min [get_ports result_credit]

# finished rays to the hit collector
set_output_delay {*}$outside -max $budget_max [get_ports {hit_valid hit_row* hit_found hit_terminated hit_dist* hit_prim* hit_inst*}]
set_output_delay {*}$outside -min $budget_min [get_ports {hit_valid hit_row* hit_found hit_terminated hit_dist* hit_prim* hit_inst*}]
set_input_delay {*}$outside -max $budget_max [get_ports hit_credit]
set_input_delay {*}$outside -min $budget_min [get_ports hit_credit]

# status to the registers
set_output_delay {*}$outside -max $budget_max [get_ports status_*]
set_output_delay {*}$outside -min $budget_min [get_ports status_*]
