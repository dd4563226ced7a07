# Four-state check of the top on Icarus: no control output unknown after reset
XCHECK_DIR   := $(BUILD)/xcheck
XCHECK_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
                rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv
XCHECK_TB    := tb/hit_scheduler_xcheck.sv

# Icarus cannot read every construct of the RTL (whole unpacked arrays in the
# batch partition), so Yosys's SystemVerilog front end elaborates it first,
# with processes turned into flops and muxes and nothing optimized. An
# unknown select then gives an unknown result where the source would take
# the else branch, which makes the check stricter than the source.
define xcheck_elaborate
	@mkdir -p $(2)
	yosys -q -l $(2)/elaborate.log -p 'read_slang --keep-hierarchy --top hit_scheduler $(1); \
	  hierarchy -top hit_scheduler; proc; bwmuxmap; bmuxmap; demuxmap; \
	  write_verilog -noattr $(2)/hit_scheduler.v'
	iverilog -g2012 -o $(2)/xcheck.vvp -s hit_scheduler_xcheck rtl/hs_pkg.sv $(2)/hit_scheduler.v $(XCHECK_TB) \
	  > $(2)/iverilog.log 2>&1 || { tail -20 $(2)/iverilog.log; exit 1; }
	vvp -n $(2)/xcheck.vvp > $(2)/xcheck.log 2>&1 || true
endef

# The fault case is a copy of the RTL under build/ with the fill count of the
# top's FIFOs left unreset, so hit_valid stays unknown after reset.
XCHECK_FAULT_RTL := $(XCHECK_DIR)/fault/rtl

.PHONY: xcheck xcheck-rtl xcheck-fault

xcheck: xcheck-rtl xcheck-fault

xcheck-rtl: $(XCHECK_RTL) $(XCHECK_TB)
	$(call xcheck_elaborate,$(XCHECK_RTL),$(XCHECK_DIR)/rtl)
	@tail -4 $(XCHECK_DIR)/rtl/xcheck.log
	@test "$$(grep -v '\$$finish' $(XCHECK_DIR)/rtl/xcheck.log | tail -n 1)" = "XCHECK PASS"

xcheck-fault: $(XCHECK_RTL) $(XCHECK_TB)
	@rm -rf $(XCHECK_FAULT_RTL) && mkdir -p $(XCHECK_FAULT_RTL)
	cp -r rtl/. $(XCHECK_FAULT_RTL)/
	sed -i "/if (!rst_n) begin/,/end else begin/{/count *<= '0;/d}" $(XCHECK_FAULT_RTL)/top_fifo.sv
	@if grep -q "count *<= '0;" $(XCHECK_FAULT_RTL)/top_fifo.sv; then echo "fault not placed in top_fifo.sv"; exit 1; fi
	$(call xcheck_elaborate,$(patsubst rtl/%,$(XCHECK_FAULT_RTL)/%,$(XCHECK_RTL)),$(XCHECK_DIR)/fault)
	@if grep -q "XCHECK PASS" $(XCHECK_DIR)/fault/xcheck.log; then \
	  echo "xcheck passed with an unreset FIFO count"; exit 1; fi
	@grep -q "^FAIL core edge .*hit_valid or its flags is unknown" $(XCHECK_DIR)/fault/xcheck.log || \
	  { echo "xcheck failed on the fault case, but not on hit_valid"; tail -5 $(XCHECK_DIR)/fault/xcheck.log; exit 1; }
	@echo "xcheck rejects the unreset FIFO count: $$(grep -m1 FAIL $(XCHECK_DIR)/fault/xcheck.log)"
