# CI: the checks that run on every landing, in about twenty minutes

CI_DIR   := $(BUILD)/ci
CI_CORES ?= 4
LEVELS   := ray_slice batch_partition hit_scheduler

slice_ci_results := $(CI_DIR)/ray_slice/results/asap7/ray_slice/base
batch_ci_results := $(CI_DIR)/batch_partition/results/asap7/batch_partition/base
top_ci_results   := $(CI_DIR)/hit_scheduler/results/asap7/hit_scheduler/base

.PHONY: test ci-function ci-layout ci-early ci-checks $(LEVELS:%=ci-function-%) ci-synth-batch ci-synth-top

# Function checks and the layout-side work run side by side; the early
# constraint checks need the placed slice and the synthesized netlists.
test:
	$(MAKE) --no-print-directory -j 3 ci-function ci-layout refcheck
	$(MAKE) --no-print-directory ci-early ci-checks
	@echo "CI: every check passed"

ci-function: $(LEVELS:%=ci-function-%)

$(LEVELS:%=ci-function-%): ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(CI_DIR)/function-$*

ci-layout:
	$(MAKE) --no-print-directory -j 3 ci-place-slice ci-synth-batch ci-synth-top

ci-synth-batch:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(CURDIR)/flow/batch_partition/config.mk \
		WORK_HOME=$(abspath $(CI_DIR))/batch_partition NUM_CORES=2 \
		DONT_USE_CELLS='$(PARTITION_DONT_USE)' synth

ci-synth-top: $(TOP_GENERATED)
	$(call top_orfs,A,$(CI_DIR)/hit_scheduler) NUM_CORES=2 synth

ci-early:
	signoff run signoff/ray_slice.toml --early $(slice_ci_results)/3_place.odb -j $(CI_CORES) --out $(CI_DIR)/early-ray_slice
	signoff run signoff/batch_partition.toml --early $(batch_ci_results)/1_2_yosys.v -j $(CI_CORES) --out $(CI_DIR)/early-batch_partition
	signoff run signoff/hit_scheduler.toml --early $(top_ci_results)/1_2_yosys.v -j $(CI_CORES) --out $(CI_DIR)/early-hit_scheduler
