# Top-level testbench on Verilator, and the reference model checks
BENCH_DIR    := $(BUILD)/bench
BENCH_BIN    := $(BENCH_DIR)/obj/hit_scheduler_tb
BENCH_RTL    := rtl/hs_pkg.sv $(filter-out rtl/hs_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
                $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/macros/*.sv))
BENCH_TB     := tb/hit_scheduler_tb.sv
BENCH_CASES  := tests/cases/directed.hex
BENCH_RUNS   := workload:1 single_type:2 churn:3 stalls:4 resets:5 protocol:6 latency:7 directed:8 stalls:9 churn:10 slots:11 contention:12 overtake:13 overtake:14 overtake:15 overtake:16 two_cand:17 two_cand:18 two_cand:19 two_cand:20
BENCH_PERIOD := 1.176

.PHONY: bench bench-build refcheck

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module hit_scheduler_tb -Mdir $(BENCH_DIR)/obj -o hit_scheduler_tb \
	  $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Every run as signoff makes it: from the root, +period_ns last. A run passes
# when its last line before Verilator's own closing lines is BENCH PASS.
bench: $(BENCH_BIN) $(BENCH_CASES)
	@fails=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/$$name-$$seed.log; \
	  t0=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BIN) +test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  t1=$$(date +%s.%N); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=PASS; \
	  else verdict=FAIL; fails=$$((fails + 1)); fi; \
	  printf '%-16s %s %6.2f s  %s\n' "$$name-$$seed" $$verdict $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep -m1 -E 'BENCH FAIL|^FIGURE (candidates|single_type_cand|result_to|two_cand_cand)' $$log)"; \
	done; \
	printf 'all runs %.2f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$fails; \
	test $$fails -eq 0

# model self-tests, directed cases up to date, trace replay, and a negative case for each script
refcheck: $(BENCH_BIN)
	python3 -m unittest discover -s model -p 'test_*.py'
	python3 model/cases.py --check tests/cases
	@rm -rf $(BENCH_DIR)/stale_cases && mkdir -p $(BENCH_DIR)/stale_cases
	@cp tests/cases/directed.* $(BENCH_DIR)/stale_cases/ && echo "00" >> $(BENCH_DIR)/stale_cases/directed.hex
	@if python3 model/cases.py --check $(BENCH_DIR)/stale_cases > /dev/null; then \
	  echo "cases.py passed a stale case file"; exit 1; else echo "cases.py rejects a stale case file"; fi
	$(BENCH_BIN) +test=directed +seed=8 +trace +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/trace_directed.log 2>&1 || true
	python3 model/replay.py $(BENCH_DIR)/trace_directed.log
	$(BENCH_BIN) +test=churn +seed=3 +cycles=2500 +trace +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/trace_churn.log 2>&1 || true
	python3 model/replay.py $(BENCH_DIR)/trace_churn.log
	python3 model/replay.py --tamper $(BENCH_DIR)/trace_churn.log > $(BENCH_DIR)/tamper.txt
	@if python3 model/replay.py $(BENCH_DIR)/tamper.txt > $(BENCH_DIR)/tamper.log 2>&1; then \
	  echo "replay passed a tampered trace"; exit 1; \
	else echo "replay rejects the tampered trace: $$(tail -n 1 $(BENCH_DIR)/tamper.log)"; fi
