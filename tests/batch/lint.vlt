`verilator_config
// The shared package holds constants for every level, and scan chains are
// stitched after synthesis, so these two are expected in this partition.
lint_off -rule UNUSEDPARAM -file "*/hs_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/batch_partition.sv" -match "*scan_in*"
