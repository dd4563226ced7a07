# Quick synthesis of the top's own logic, partitions as black boxes, for a cell count.
# Run from the repository root by make top-synth, which unpacks the libraries first.
read_liberty -lib build/top_rtl/synth/lib/merged.lib
read_slang --top hit_scheduler --blackboxed-module ray_slice --blackboxed-module batch_partition rtl/hs_pkg.sv rtl/slice_pkg.sv flow/cells/clock_gate.v rtl/sync_2ff.sv rtl/reset_sync.sv rtl/cdc_handshake.sv rtl/top_fifo.sv rtl/top_reset.sv rtl/top_cand_dist.sv rtl/top_hit_collect.sv rtl/top_regs.sv rtl/top_ahb.sv rtl/hit_scheduler.sv build/top_rtl/lint/ray_slice.sv build/top_rtl/lint/batch_partition.sv
hierarchy -top hit_scheduler
synth -top hit_scheduler -flatten
dfflibmap -liberty build/top_rtl/synth/lib/merged.lib
abc -D 1176 -liberty build/top_rtl/synth/lib/merged.lib
opt_clean -purge
tee -o build/top_rtl/synth/stat.txt stat -liberty build/top_rtl/synth/lib/merged.lib

# netlist of the top's own cells for the timing screen
delete t:ray_slice t:batch_partition
opt_clean -purge
setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
write_verilog -noattr build/top_rtl/synth/top_own.v
