# Top level RTL: lint, unit tests with stand-in partitions, quick synthesis for a cell count

TOP_RTL_BUILD := $(BUILD)/top_rtl
TOP_RTL_FILES := rtl/hs_pkg.sv rtl/slice_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/cdc_handshake.sv \
                 rtl/top_fifo.sv rtl/top_reset.sv rtl/top_cand_dist.sv rtl/top_hit_collect.sv rtl/top_regs.sv rtl/top_ahb.sv \
                 rtl/hit_scheduler.sv
TOP_STUBS     := tests/top/stub_ray_slice.sv tests/top/stub_batch_partition.sv
TOP_TESTS     ?= tb_top_ahb tb_top_cand
TOP_SEED      ?= 1
TOP_VERILATOR := verilator --binary --timing -j 2 --timescale 1ps/1ps -Wall -Wno-fatal -Wno-DECLFILENAME \
                 -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-ZERODLY -Wno-BLKSEQ -Wno-MULTIDRIVEN -Itests/top

.PHONY: top-lint top-test top-synth top-timing

# Lint of the top's own files against the stand-in partitions. The package's unused constants
# belong to the partitions.
top-lint:
	python3 tests/top/make_lint_stubs.py $(TOP_RTL_BUILD)/lint
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module hit_scheduler $(TOP_RTL_FILES) \
	  $(TOP_RTL_BUILD)/lint/ray_slice.sv $(TOP_RTL_BUILD)/lint/batch_partition.sv

$(TOP_RTL_BUILD)/%/sim: tests/top/%.sv tests/top/top_harness.svh $(TOP_RTL_FILES) $(TOP_STUBS)
	@mkdir -p $(TOP_RTL_BUILD)/$*
	$(TOP_VERILATOR) --top-module $* --Mdir $(TOP_RTL_BUILD)/$* -o sim $(TOP_RTL_FILES) $(TOP_STUBS) $< \
	  > $(TOP_RTL_BUILD)/$*/build.log 2>&1 || (tail -30 $(TOP_RTL_BUILD)/$*/build.log; exit 1)

# Runs as bench:name:plusargs. The register port also runs with a core clock slower than the
# fabric clock, where an acknowledge left over from a fabric reset arrives late.
TOP_RUNS ?= tb_top_ahb:base: tb_top_ahb:slow_core:+core_half=1500 tb_top_ahb:phase:+phase=1900+seed=7 \
            tb_top_cand:base: tb_top_cand:phase:+phase=1100+seed=5

# Each run prints PASS on its last line, and anything else fails the target
top-test: top-lint $(foreach t,$(TOP_TESTS),$(TOP_RTL_BUILD)/$(t)/sim)
	@set -e; for run in $(filter $(addsuffix :%,$(TOP_TESTS)),$(TOP_RUNS)); do \
	  t=$${run%%:*}; rest=$${run#*:}; name=$${rest%%:*}; args=$$(echo $${rest#*:} | sed 's/+/ +/g'); \
	  log=$(TOP_RTL_BUILD)/$$t/run_$$name.log; \
	  $(TOP_RTL_BUILD)/$$t/sim $$args +seed=$(TOP_SEED) > $$log 2>&1 || true; \
	  grep -E "^(FAIL|FIGURE)" $$log | head -20; \
	  if grep -qx "PASS $$t" $$log; then echo "PASS $$t $$name"; else echo "FAIL $$t $$name"; exit 1; fi; \
	done

# Typical-corner RVT cells, enough for a count; the flow's own synthesis gives the real netlist
TOP_SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SYNTH_LIBS    := $(foreach g,AO OA SIMPLE,$(TOP_SYNTH_LIB_DIR)/asap7sc7p5t_$(g)_RVT_TT_nldm_211120.lib.gz) \
                     $(TOP_SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
                     $(TOP_SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

top-synth:
	python3 tests/top/make_lint_stubs.py $(TOP_RTL_BUILD)/lint
	@mkdir -p $(TOP_RTL_BUILD)/synth/lib
	python3 tests/top/merge_liberty.py $(TOP_RTL_BUILD)/synth/lib/merged.lib $(TOP_SYNTH_LIBS)
	yosys -q -l $(TOP_RTL_BUILD)/synth/yosys.log -s tests/top/synth_top.ys
	@grep -E "Number of cells|Chip area" $(TOP_RTL_BUILD)/synth/stat.txt

top-timing: top-synth
	TOP_RTL_BUILD=$(TOP_RTL_BUILD) openroad -no_splash -threads 2 -exit tests/top/timing_top.tcl \
	  > $(TOP_RTL_BUILD)/synth/timing.log 2>&1
	@grep -E "slack|^Startpoint|^Endpoint" $(TOP_RTL_BUILD)/synth/timing.log | head -12
