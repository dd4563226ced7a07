# Every level from a clean checkout to GDS with its hand-off ECO, the whole sign-off of each
# hand-off database, the hand-off views and the project's own checks. Steps run side by side
# where their inputs allow, each a make of its own with its log in build/release, so a failed
# step stops only the steps that need it; the closing lines list the steps that did not end.
#
# The top is placed, given its tree and routed against early views of the partitions (their
# tree-stage databases), while the partitions route. Their outlines, pins and obstructions
# are fixed by then. Its ECO, sign-off and views read the routed partitions' views.

RELEASE_DIR := $(BUILD)/release
RELEASE_JOBS ?= 4

RELEASE_STEPS := cts-ray_slice cts-batch_partition abstract-early-ray_slice abstract-early-batch_partition \
	handoff-ray_slice handoff-batch_partition synth-top \
	abstract-ray_slice abstract-batch_partition signoff-ray_slice signoff-batch_partition \
	place-top-A final-top-A final-top-B parasitics-top-A parasitics-top-B eco-top-A eco-top-B \
	signoff-top-eco-A signoff-top-eco-B views-top-A views-top-B pin-table \
	check-top-revisions checks flat-timing-B

# inputs of each step; the top's synthesis reads the partitions' views as black boxes
release_needs_abstract-early-ray_slice := cts-ray_slice
release_needs_abstract-early-batch_partition := cts-batch_partition
release_needs_handoff-ray_slice := cts-ray_slice
release_needs_handoff-batch_partition := cts-batch_partition
release_needs_synth-top := abstract-early-ray_slice abstract-early-batch_partition
release_needs_abstract-ray_slice := handoff-ray_slice
release_needs_abstract-batch_partition := handoff-batch_partition
release_needs_signoff-ray_slice := handoff-ray_slice
release_needs_signoff-batch_partition := handoff-batch_partition
# B's scan stitch reads the chain order of A's placement.
release_needs_place-top-A := synth-top
release_needs_final-top-A := place-top-A
release_needs_final-top-B := place-top-A
release_needs_parasitics-top-A := final-top-A
release_needs_parasitics-top-B := final-top-B
release_needs_eco-top-A := parasitics-top-A abstract-ray_slice abstract-batch_partition
release_needs_eco-top-B := parasitics-top-B abstract-ray_slice abstract-batch_partition
release_needs_signoff-top-eco-A := eco-top-A signoff-ray_slice signoff-batch_partition
release_needs_signoff-top-eco-B := eco-top-B eco-top-A signoff-ray_slice signoff-batch_partition
release_needs_views-top-A := eco-top-A
release_needs_views-top-B := eco-top-B
release_needs_check-top-revisions := final-top-A final-top-B
release_needs_pin-table := views-top-A views-top-B
release_needs_checks := signoff-top-eco-A signoff-top-eco-B views-top-A views-top-B
release_needs_flat-timing-B := signoff-top-eco-B checks

# Threads of each step. The partitions' detailed routes take about 14 and 30 GB, so they
# take turns on one lock, and the top's routes and ECOs (about 12 GB each) on another.
release_lock := ROUTE_LOCK=$(abspath $(RELEASE_DIR))/partition_route.lock
release_top_lock := TOP_ROUTE_LOCK=$(abspath $(RELEASE_DIR))/top_route.lock
release_early_views := SLICE_VIEWS=$(BUILD)/ray_slice/abstract_4_cts BATCH_VIEWS=$(BUILD)/batch_partition/abstract_4_cts
release_vars_cts-ray_slice := PARTITION_CORES=4
release_vars_cts-batch_partition := PARTITION_CORES=4
release_vars_abstract-early-ray_slice := PARTITION_CORES=1
release_vars_abstract-early-batch_partition := PARTITION_CORES=1
release_vars_handoff-ray_slice := PARTITION_CORES=6 $(release_lock)
# The batch partition's detailed route sets the run's length (about 2 h on ten threads for its
# 40 iterations, 30 GB); the top's route beside it takes four threads and 12 GB.
release_vars_handoff-batch_partition := PARTITION_CORES=10 $(release_lock)
release_vars_abstract-ray_slice := PARTITION_CORES=2
release_vars_abstract-batch_partition := PARTITION_CORES=2
release_vars_signoff-ray_slice := SIGNOFF_CORES=3
release_vars_signoff-batch_partition := SIGNOFF_CORES=3
release_vars_synth-top := $(release_early_views)
release_vars_place-top-A := TOP_CORES=3 $(release_early_views)
release_vars_final-top-A := TOP_CORES=4 $(release_top_lock) $(release_early_views)
release_vars_final-top-B := TOP_CORES=4 $(release_top_lock) $(release_early_views)
release_vars_parasitics-top-A := SIGNOFF_CORES=2
release_vars_parasitics-top-B := SIGNOFF_CORES=2
release_vars_eco-top-A := TOP_CORES=5 $(release_top_lock)
release_vars_eco-top-B := TOP_CORES=5 $(release_top_lock)
# The two top sign-offs run side by side. At six jobs each the kernel killed one for memory
# (each run's own process holds about 15 GB of the top); four and six came within 3.4 GB of
# the machine's 48.
release_vars_signoff-top-eco-A := SIGNOFF_CORES=3
release_vars_signoff-top-eco-B := SIGNOFF_CORES=3
release_vars_views-top-A := TOP_CORES=2
release_vars_views-top-B := TOP_CORES=2
release_top_checks := CHECK_THREADS=4
release_vars_checks := $(release_top_checks) TOP_SIGNOFF=hit_scheduler-A-eco
release_vars_flat-timing-B := $(release_top_checks) TOP_REVISION=B TOP_SIGNOFF=hit_scheduler-B-eco

# flat timing and the clock report of revision B
.PHONY: flat-timing-B
flat-timing-B: flat-timing clock-tree-report

.PHONY: signoff
signoff:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	@echo "release at $$(git rev-parse --short HEAD), $(RELEASE_JOBS) steps at a time, logs in $(RELEASE_DIR)"
	-$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) $(RELEASE_STEPS:%=$(RELEASE_DIR)/%.done)
	@missing=0; for step in $(RELEASE_STEPS); do \
	  if [ -e $(RELEASE_DIR)/$$step.done ]; then continue; fi; \
	  missing=$$((missing + 1)); \
	  if [ -e $(RELEASE_DIR)/$$step.log ]; then echo "== $$step failed ($(RELEASE_DIR)/$$step.log)"; \
	  else echo "== $$step not run: an input step failed"; fi; \
	done; \
	echo "signoff: $$missing of $(words $(RELEASE_STEPS)) steps did not end"; \
	for step in $(filter signoff-%,$(RELEASE_STEPS)); do \
	  echo "== $$step: $$(grep -h '^SIGNOFF' $(RELEASE_DIR)/$$step.log 2>/dev/null | tail -1)"; \
	done; test $$missing -eq 0

$(foreach step,$(RELEASE_STEPS),$(eval $(RELEASE_DIR)/$(step).done: $(release_needs_$(step):%=$(RELEASE_DIR)/%.done)))

# A sign-off step has ended when its run has written its report, whatever the verdict: the
# verdicts are what the release run measures, and the top's sign-off reads the partitions'
# own runs. (At 4129e1b a partition that did not pass kept the top's sign-off from running.)
release_report_signoff-ray_slice := $(BUILD)/signoff/ray_slice/report.json
release_report_signoff-batch_partition := $(BUILD)/signoff/batch_partition/report.json
release_report_signoff-top-eco-A := $(BUILD)/signoff/hit_scheduler-A-eco/report.json
release_report_signoff-top-eco-B := $(BUILD)/signoff/hit_scheduler-B-eco/report.json

$(RELEASE_DIR)/%.done:
	@echo "== $* started $$(date -u +%H:%M)"
	@$(MAKE) --no-print-directory $* $(release_vars_$*) > $(RELEASE_DIR)/$*.log 2>&1 \
		|| { test -n "$(release_report_$*)" && test -s "$(release_report_$*)" \
		     && echo "== $* not signed off: $$(grep -h '^SIGNOFF' $(RELEASE_DIR)/$*.log | tail -1)"; } \
		|| { echo "== $* failed $$(date -u +%H:%M)"; exit 1; }
	@echo "== $* ended $$(date -u +%H:%M)"
	@touch $@
