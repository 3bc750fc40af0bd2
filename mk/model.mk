# Protocol and reference models

MODEL_BUILD ?= build/model
MODEL_NAMES = credit_messages allocator_pipeline path_moves
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 900

.PHONY: model model-murphi model-faults model-reference model-proofs $(MODEL_NAMES:%=model-%)

model: model-murphi model-faults model-reference model-proofs

model-murphi: $(MODEL_NAMES:%=model-%)

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier, which fails on any error, a timeout or a missing summary
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  tail -n 60 $(MODEL_BUILD)/$*.log; \
	  echo "model: $* FAILED (exit $$status, log $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi
	@echo "model: $* passed, $$(grep -E '[0-9]+ states,' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"

# Check that each model catches each fault in model/faults
# A fault is a patch of a model, and its verifier must stop on an error with a trace.
ALLOCATOR_FAULTS = whole_head accepted_refund
PATH_MOVE_FAULTS = drain_skipped slot_poll_skipped early_load old_map_kept take_down_map_kept
MODEL_FAULTS = $(ALLOCATOR_FAULTS) $(PATH_MOVE_FAULTS)

.PHONY: $(MODEL_FAULTS:%=model-fault-%)

model-faults: $(MODEL_FAULTS:%=model-fault-%)

# Arguments: model file name, model name in messages
define check_fault
	@mkdir -p $(MODEL_BUILD)
	@echo "model: checking the $(2) model with fault $*"
	@patch -s -r - -o - model/$(1).m < $< > $(MODEL_BUILD)/fault_$*.m
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/fault_$*.c $(MODEL_BUILD)/fault_$*.m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/fault_$*.verifier $(MODEL_BUILD)/fault_$*.c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/fault_$*.verifier > $(MODEL_BUILD)/fault_$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error trace for the error' $(MODEL_BUILD)/fault_$*.log; then \
	  tail -n 20 $(MODEL_BUILD)/fault_$*.log; \
	  echo "model: fault $* was not caught (exit $$status, log $(MODEL_BUILD)/fault_$*.log)"; exit 1; \
	fi
	@echo "model: fault $* caught, $$(grep -A2 'error trace for the error' $(MODEL_BUILD)/fault_$*.log | sed -n 3p | sed 's/^[[:space:]]*//'), $$(grep -c '^Rule' $(MODEL_BUILD)/fault_$*.log) steps"
endef

$(ALLOCATOR_FAULTS:%=model-fault-%): model-fault-%: model/faults/%.patch model/allocator_pipeline.m
	$(call check_fault,allocator_pipeline,allocator)

$(PATH_MOVE_FAULTS:%=model-fault-%): model-fault-%: model/faults/%.patch model/path_moves.m
	$(call check_fault,path_moves,path move)

model-reference:
	@echo "model: running the reference model cases"
	python3 model/test_ramie_model.py

# Prove that a drawn mutant cannot reach an output, or that logic which no run reaches stays unreached
# Each proof has a broken variant with a change that does reach one, and that variant must fail with a trace.
# The space return proof assumes two guarantees of the top that the interface does not state at the ports
# (model/space_return_check.sv), so it does not prove the wake FIFO unreachable on its own.
# The parked grant proof assumes the allocator's grant timing as the specification states it (section
# Connection timing), which is not proved on the allocator (model/parked_grant_check.sv).
MODEL_PROOFS = packet_beats space_return release_end side_grant parked_grant head_message

.PHONY: $(MODEL_PROOFS:%=model-proof-%)

model-proofs: $(MODEL_PROOFS:%=model-proof-%)

$(MODEL_PROOFS:%=model-proof-%): model-proof-%: model/%.sby
	@mkdir -p $(MODEL_BUILD)
	@echo "model: proving $*"
	@rm -rf $(MODEL_BUILD)/$*_proof $(MODEL_BUILD)/$*_broken
	@timeout $(MODEL_TIMEOUT) sby -f $< -d $(MODEL_BUILD)/$*_proof proof > $(MODEL_BUILD)/$*_proof.log 2>&1; \
	if ! grep -q 'DONE (PASS' $(MODEL_BUILD)/$*_proof.log; then \
	  tail -n 20 $(MODEL_BUILD)/$*_proof.log; echo "model: $* proof FAILED (log $(MODEL_BUILD)/$*_proof.log)"; exit 1; \
	fi
	@echo "model: $* proved by induction (log $(MODEL_BUILD)/$*_proof.log)"
	@timeout $(MODEL_TIMEOUT) sby -f $< -d $(MODEL_BUILD)/$*_broken broken > $(MODEL_BUILD)/$*_broken.log 2>&1; \
	if ! grep -q 'DONE (FAIL' $(MODEL_BUILD)/$*_broken.log; then \
	  tail -n 20 $(MODEL_BUILD)/$*_broken.log; echo "model: $* broken variant did not fail (log $(MODEL_BUILD)/$*_broken.log)"; exit 1; \
	fi
	@echo "model: $* broken variant fails, $$(grep -o 'failed assertion.*' $(MODEL_BUILD)/$*_broken.log | head -1)"
