# Constraints of the flat timing case. Times in ps.
create_clock -name clk -period 150 [get_ports clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
