# Murphi models of the per-ray protocol and the ray update pipeline (outside CI)

MODEL_OUT     := $(BUILD)/model
MODEL_LIMIT   := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
RUMUR_FLAGS   := --threads 4 --deadlock-detection stuck --pack-state off --set-capacity 1073741824

# Each run is a model file with some of its constants overridden.
MODEL_RUNS := messages messages_two_rays messages_side_buffer pipeline pipeline_three_slots

messages_source := messages
messages_set :=

messages_two_rays_source := messages
messages_two_rays_set := RAYS=2 PENDING=2 CANDIDATES=3 OTHER_CANDIDATES=1 MAX_DIST=2 SIDE_DEPTH=2 LIVES=1 RESET=false

messages_side_buffer_source := messages
messages_side_buffer_set := PENDING=2 SIDE_DEPTH=2 RESET=false

pipeline_source := pipeline
pipeline_set :=

pipeline_three_slots_source := pipeline
pipeline_three_slots_set := RAYS=1 PENDING=3 CANDIDATES=3

# Seeded faults, each of which a model must reject.
MODEL_MUTANTS := flush_ahead_of_inserts no_reblock_flush no_terminate_demotion cull_equal_distance \
                 cull_done_slot end_overtakes_insert search_end_keeps_done commit_without_ties \
                 retire_one_per_operation \
                 no_bypass_one_behind no_bypass_two_behind no_bypass_three_behind bypass_other_ray \
                 no_distance_bypass admission_without_inflight order_ties_reversed

quick_messages := PENDING=2 CANDIDATES=3 LIVES=1 RESET=false
quick_side     := PENDING=2 CANDIDATES=4 SIDE_DEPTH=2 LIVES=1 RESET=false
quick_pipeline := RAYS=1 KEYS=1
quick_two_rays := LIVES=1

flush_ahead_of_inserts_source := messages
flush_ahead_of_inserts_set    := $(quick_messages)
flush_ahead_of_inserts_from   := if pipe_count > 0 then
flush_ahead_of_inserts_to     := if false then

no_reblock_flush_source := messages
no_reblock_flush_set    := $(quick_side)
no_reblock_flush_from   := if op.kind = OP_CAND & ray[op.ray].busy = PENDING & SideHolds(op.ray) then
no_reblock_flush_to     := if false then

no_terminate_demotion_source := messages
no_terminate_demotion_set    := $(quick_messages)
no_terminate_demotion_from   := ray[r].slot[t].state := DONE;
no_terminate_demotion_to     :=

cull_equal_distance_source := messages
cull_equal_distance_set    := $(quick_messages)
cull_equal_distance_from   := op.dist > ray[r].committed.dist then
cull_equal_distance_to     := op.dist >= ray[r].committed.dist then

cull_done_slot_source := messages
cull_done_slot_set    := $(quick_messages)
cull_done_slot_from   := if ray[r].slot[t].state = OUTSTANDING & ray[r].slot[t].dist > dist then
cull_done_slot_to     := if ray[r].slot[t].state != FREE & ray[r].slot[t].state != CULLED & ray[r].slot[t].dist > dist then

end_overtakes_insert_source := messages
end_overtakes_insert_set    := $(quick_side)
end_overtakes_insert_from   := op_count > 0 & !SideHolds(op_queue[0].ray) & CanEnter(op_queue[0])
end_overtakes_insert_to     := op_count > 0 & (op_queue[0].kind != OP_CAND | !SideHolds(op_queue[0].ray)) & CanEnter(op_queue[0])

search_end_keeps_done_source := messages
search_end_keeps_done_set    := $(quick_messages)
search_end_keeps_done_from   := FreeSlot(r, t);
search_end_keeps_done_to     :=

commit_without_ties_source := messages
commit_without_ties_set    := $(quick_messages)
commit_without_ties_from   := if dist = current.dist & current.found then
commit_without_ties_to     := if false then

retire_one_per_operation_source := messages
retire_one_per_operation_set    := $(quick_messages)
retire_one_per_operation_from   := FreeSlot(r, head);
retire_one_per_operation_to     := FreeSlot(r, head); retiring := false;

no_bypass_one_behind_source := pipeline
no_bypass_one_behind_set    := $(quick_pipeline)
no_bypass_one_behind_from   := Bypass(input);
no_bypass_one_behind_to     :=

no_bypass_two_behind_source := pipeline
no_bypass_two_behind_set    := $(quick_pipeline)
no_bypass_two_behind_from   := Bypass(next3);
no_bypass_two_behind_to     :=

no_bypass_three_behind_source := pipeline
no_bypass_three_behind_set    := $(quick_pipeline)
no_bypass_three_behind_from   := Bypass(next2);
no_bypass_three_behind_to     :=

bypass_other_ray_source := pipeline
bypass_other_ray_set    := $(quick_two_rays)
bypass_other_ray_from   := if stage.op.ray = stage4.op.ray then
bypass_other_ray_to     := if true then

no_distance_bypass_source := pipeline
no_distance_bypass_set    := $(quick_pipeline)
no_distance_bypass_from   := Merge(stage.dists, stage4.effect);
no_distance_bypass_to     :=

admission_without_inflight_source := pipeline
admission_without_inflight_set    := $(quick_pipeline)
admission_without_inflight_from   := if !seen & !busy[op.ray][s] then
admission_without_inflight_to     := if !seen & record_ram[op.ray].state[s] = FREE then

order_ties_reversed_source := pipeline
order_ties_reversed_set    := $(quick_pipeline)
order_ties_reversed_from   := if dists[rec.order[i]] <= op.dist then
order_ties_reversed_to     := if dists[rec.order[i]] < op.dist then

.PHONY: model model-mutants model-tools

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@mkdir -p $(MODEL_OUT)

# Copy a model and set its constants. Every setting must hit exactly one
# constant line, so a renamed constant fails here rather than being ignored.
# $(1) derived name, $(2) source model, $(3) settings
model_derive = cp model/$(2).m $(MODEL_OUT)/$(1).m && \
  for setting in $(3); do \
    name=$${setting%%=*}; \
    value=$${setting\#*=}; \
    count=$$(grep -Ec "^  $$name +: [^;]+;" $(MODEL_OUT)/$(1).m); \
    if [ "$$count" != 1 ]; then echo "model $(1): constant $$name found $$count times in $(2).m"; exit 1; fi; \
    sed -i -E "s/^(  $$name +: )[^;]+;/\1$$value;/" $(MODEL_OUT)/$(1).m; \
  done

model_compile = $(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m && \
  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread

model_verify = status=0; \
  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).out 2>&1 || status=$$?; \
  if [ $$status = 124 ]; then echo "$(1): FAIL, ran past $(MODEL_LIMIT) s"; exit 1; fi

# Runs go one after another, since each verifier takes four threads.
model_chain = $(foreach i,$(shell seq 2 $(words $(2))),\
  $(eval $(MODEL_OUT)/$(1)$(word $(i),$(2))$(3): | $(MODEL_OUT)/$(1)$(word $(shell expr $(i) - 1),$(2))$(3)))

MODEL_PASS := $(MODEL_RUNS:%=$(MODEL_OUT)/%.pass)
$(foreach run,$(MODEL_RUNS),$(eval $(MODEL_OUT)/$(run).pass: model/$($(run)_source).m))
$(call model_chain,,$(MODEL_RUNS),.pass)

# A run passes only on exit 0 with the verifier's own "No error found".
$(MODEL_PASS): $(MODEL_OUT)/%.pass: mk/model.mk | model-tools
	@rm -f $@
	@$(call model_derive,$*,$($*_source),$($*_set))
	$(call model_compile,$*)
	@$(call model_verify,$*); \
	if [ $$status != 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.out; then \
	  echo "$*: FAIL, exit $$status, trace in $(MODEL_OUT)/$*.out"; \
	  grep -A2 'error trace for the error' $(MODEL_OUT)/$*.out; \
	  grep 'not hit' $(MODEL_OUT)/$*.out; \
	  exit 1; \
	fi
	@summary=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_OUT)/$*.out | tail -1); \
	if [ -z "$$summary" ]; then echo "$*: FAIL, no state count in $(MODEL_OUT)/$*.out"; exit 1; fi; \
	echo "$$summary" > $@; \
	echo "$*: pass, $$summary"

model: $(MODEL_PASS)
	@echo "model: every run passed"
	@for run in $(MODEL_RUNS); do printf '  %-22s %s\n' $$run "$$(cat $(MODEL_OUT)/$$run.pass)"; done

# A mutant is killed when its verifier reports an error. One that passes, or
# whose seeded change does not apply, fails the target.
MODEL_KILLED := $(MODEL_MUTANTS:%=$(MODEL_OUT)/mutant_%.killed)
$(foreach mutant,$(MODEL_MUTANTS),$(eval $(MODEL_OUT)/mutant_$(mutant).killed: model/$($(mutant)_source).m))
$(call model_chain,mutant_,$(MODEL_MUTANTS),.killed)

$(MODEL_KILLED): $(MODEL_OUT)/mutant_%.killed: mk/model.mk | model-tools
	@rm -f $@
	@$(call model_derive,mutant_$*,$($*_source),$($*_set))
	@cp $(MODEL_OUT)/mutant_$*.m $(MODEL_OUT)/mutant_$*.orig
	@perl -0pi -e 's{\Q$($*_from)\E}{$($*_to)}' $(MODEL_OUT)/mutant_$*.m
	@if cmp -s $(MODEL_OUT)/mutant_$*.m $(MODEL_OUT)/mutant_$*.orig; then echo "mutant_$*: change did not apply"; exit 1; fi
	$(call model_compile,mutant_$*)
	@$(call model_verify,mutant_$*); \
	if [ $$status = 0 ] || ! grep -q 'error(s) found' $(MODEL_OUT)/mutant_$*.out; then \
	  echo "mutant_$*: FAIL, survived"; exit 1; \
	fi
	@{ grep -A2 'error trace for the error' $(MODEL_OUT)/mutant_$*.out | sed -n 3p | sed 's/^[[:space:]]*//'; \
	   grep -Eo 'deadlock' $(MODEL_OUT)/mutant_$*.out; } | head -1 > $@
	@echo "mutant_$*: killed, $$(cat $@)"

model-mutants: $(MODEL_KILLED)
	@echo "model-mutants: every mutant killed"
	@for mutant in $(MODEL_MUTANTS); do printf '  %-28s %s\n' $$mutant "$$(cat $(MODEL_OUT)/mutant_$$mutant.killed)"; done
