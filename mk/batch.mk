# Batch partition: lint, directed tests and a quick cell count
BATCH_DIR  := $(BUILD)/batch
BATCH_RTL  := rtl/hs_pkg.sv rtl/batch_pkg.sv rtl/fifo_sync.sv rtl/clock_gate.sv \
              rtl/batch_type_queue.sv rtl/batch_intake.sv rtl/batch_queue.sv \
              rtl/batch_response_buffer.sv rtl/batch_gather.sv rtl/batch_dispatch.sv \
              rtl/batch_result.sv rtl/batch_partition.sv
BATCH_TESTS := full flush timeout cull contend random stall rate run reset
BATCH_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: batch-lint batch-test batch-synth

batch-lint:
	verilator --lint-only -Wall tests/batch/lint.vlt $(BATCH_RTL) --top-module batch_partition

$(BATCH_DIR)/sim/Vbatch_tb: $(BATCH_RTL) tests/batch/batch_tb.sv tests/batch/lint.vlt
	mkdir -p $(BATCH_DIR)/sim
	verilator --binary --timing -j 2 -Wall -Wno-fatal --timescale 1ns/1ps --top-module batch_tb \
	  --Mdir $(BATCH_DIR)/sim -o Vbatch_tb tests/batch/lint.vlt $(BATCH_RTL) tests/batch/batch_tb.sv \
	  > $(BATCH_DIR)/sim/build.log 2>&1 || { cat $(BATCH_DIR)/sim/build.log; exit 1; }

# every test must end with its PASS line, anything else fails the target
batch-test: batch-lint $(BATCH_DIR)/sim/Vbatch_tb
	@status=0; for test in $(BATCH_TESTS); do \
	  timeout 120 $(BATCH_DIR)/sim/Vbatch_tb +test=$$test > $(BATCH_DIR)/$$test.log 2>&1; \
	  if grep "^TEST " $(BATCH_DIR)/$$test.log | tail -n 1 | grep -q "^TEST PASS $$test$$"; then \
	    echo "pass $$test: $$(grep '^FIGURE' $(BATCH_DIR)/$$test.log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL $$test (see $(BATCH_DIR)/$$test.log)"; tail -n 5 $(BATCH_DIR)/$$test.log; status=1; \
	  fi; \
	done; exit $$status

# generic mapping onto the RVT SS cells, clock gates kept as black boxes
batch-synth: $(BATCH_RTL)
	mkdir -p $(BATCH_DIR)/synth
	for lib in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do \
	  zcat $(BATCH_LIB)/asap7sc7p5t_$$lib.lib.gz > $(BATCH_DIR)/synth/$$lib.lib; done
	cp $(BATCH_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(BATCH_DIR)/synth/SEQ.lib
	cd $(BATCH_DIR)/synth && TMPDIR=/tmp yosys -q -l synth.log -p " \
	  read_slang $(addprefix $(CURDIR)/,$(BATCH_RTL)) --top batch_partition --blackboxed-module clock_gate; \
	  hierarchy -top batch_partition; \
	  synth -flatten -top batch_partition; \
	  dfflibmap -liberty SEQ.lib; \
	  abc -liberty AO_RVT_SS_nldm_211120.lib -liberty INVBUF_RVT_SS_nldm_220122.lib \
	      -liberty OA_RVT_SS_nldm_211120.lib -liberty SIMPLE_RVT_SS_nldm_211120.lib; \
	  opt_clean; \
	  tee -o cells.txt stat"
	grep -E "cells|clock_gate|DFF" $(BATCH_DIR)/synth/cells.txt | head -20
