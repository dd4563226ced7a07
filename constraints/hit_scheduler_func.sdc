# hit_scheduler, functional mode. Times in ps, capacitance in fF.

# clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# Scan shift is off in functional mode. The flow leaves scan_en free instead, so that hold
# repair also sees the shift paths, whose checks hold only while scan_en is 1.
if {![info exists ::env(HIT_SCHEDULER_FLOW)]} {
  # functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Sign-off holds scan_en constant in both modes, so its setup to every flop is never a
  # real path. Timed at the functional clock it only grows a buffer chain in the flow.
  set_false_path -setup -from [get_ports scan_en]
}

# on-chip variation
# Every macro at this level is a partition with slow and fast views, so none takes the
# 10% derate of a typical-only view.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port drivers and loads
# The block's hand-off views are written without a driving cell, which the timing model
# would otherwise count into every arc.
if {![info exists ::env(PARTITION_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

proc port_budget {clock ports budget} {
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$clock -max $budget $port
      set_input_delay {*}$clock -min 0 $port
    } else {
      set_output_delay {*}$clock -max $budget $port
      set_output_delay {*}$clock -min 0 $port
    }
  }
}

# candidates
port_budget $core [get_ports cand_*] 530

# ray allocation
port_budget $core [get_ports alloc_*] 470

# dispatch
port_budget $core [get_ports disp_*] 590

# results
port_budget $core [get_ports res_*] 590

# committed hits
port_budget $core [get_ports hit_*] 470

# AHB-Lite register port
port_budget $fabric [get_ports ahb_*] 1100

# scan: the last chain is the fabric domain's, the others the core's
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core [get_ports [concat scan_en $core_chains]] 588
port_budget $fabric [get_ports "scan_in\[$fabric_chain\] scan_out\[$fabric_chain\]"] 1250

# With scan_en held at 0 no flop takes its scan input, so nothing from scan_in is captured
# and scan_out carries no data that a receiver takes in this mode. The scan flop's setup
# arc from its scan input has no condition on the enable, so case analysis alone leaves
# these paths timed. Their setup is checked in shift mode, and hold stays here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Both resets are asynchronous and enter only through their two-stage reset synchronizers.
# The wire to the first stage is bounded so that the stage keeps its settling time.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Hold means nothing against an asynchronous pin.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# crossings
# The clocks are asynchronous. Every path between them belongs to the register access
# handshake: the request and the acknowledge enter two-stage synchronizers, the core reset
# state enters the fabric through another, and the request and response words stay unchanged
# from before their control bit rises until the other side has taken them. The structural
# crossing check, not timing, finds any path that is none of these.

# Fabric to core (request, request word): a bound of one core period in place of a setup
# check keeps the word ahead of the synchronized request that qualifies it.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Fabric to core: no hold check between unrelated clocks. The word is stable when sampled.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Core to fabric (acknowledge, core reset state, response word): bounded the same way, ahead
# of the synchronized acknowledge.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Core to fabric: no hold check between unrelated clocks. The word is stable when sampled.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
