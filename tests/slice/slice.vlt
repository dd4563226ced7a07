`verilator_config
// The shared package holds sizes for every level, most of them unused in a slice.
lint_off -rule UNUSEDPARAM -file "*/hs_pkg.sv"
// Scan chains are stitched after synthesis, so the slice leaves scan_in open.
lint_off -rule UNUSEDSIGNAL -file "*/ray_slice.sv" -match "*scan_in*"
