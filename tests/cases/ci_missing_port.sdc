# Bad input for ci-place-slice: a delay on a port that the slice does not have
set_input_delay -clock core_clk -max 600 [get_ports cand_missing]
