# Protocol model checks

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIME_LIMIT := 300
MODEL_CC ?= cc
RUMUR ?= rumur

# The ordering model has no clock, so a state with no enabled rule is a deadlock. The pipeline
# model always has its clock rule enabled and relies on its liveness property instead.
ordering_DEADLOCK := stuck
pipeline_DEADLOCK := off

# Guards that the fault runs turn off, one per run
ordering_FAULTS := SNAPSHOT_CHECK QUERY_WAITS_FOR_INSERT INSERT_WAITS_FOR_INSERT \
  CLEAR_WAITS_FOR_INSERT CLEAR_WAITS_FOR_CONTEXTS CLEAR_IGNORES_QUEUE
pipeline_FAULTS := NEAR_SNAPSHOT_CHECK FAR_SNAPSHOT_CHECK QUERY_WAITS_FOR_WRITES \
  CLEAR_WAITS_FOR_CONTEXTS CLEAR_IGNORES_QUEUE

MODEL_NAMES := ordering pipeline

.PRECIOUS: $(MODEL_BUILD)/%.c

.PHONY: model model-faults $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a verifier; any error, or a run past the time limit, fails the target
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*: checking"
	@timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -E "failed|violated|deadlock|error" $(MODEL_BUILD)/$*.log | head -5; \
	  echo "model $*: FAILED (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: passed, $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"

# Turn each guard off in a copy and expect the check to fail
model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@missed=0; \
	for name in $(MODEL_NAMES); do \
	  case $$name in ordering) faults="$(ordering_FAULTS)"; deadlock=$(ordering_DEADLOCK);; \
	    pipeline) faults="$(pipeline_FAULTS)"; deadlock=$(pipeline_DEADLOCK);; esac; \
	  for guard in $$faults; do \
	    base=$(MODEL_BUILD)/faults/$${name}_$$guard; \
	    sed "s/^  $$guard: true;/  $$guard: false;/" model/murphi/$$name.m > $$base.m; \
	    if ! grep -q "^  $$guard: false;" $$base.m; then \
	      echo "fault $$name $$guard: guard not found"; missed=$$((missed + 1)); continue; \
	    fi; \
	    $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock --output $$base.c $$base.m \
	      && $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread || exit 1; \
	    timeout $(MODEL_TIME_LIMIT) ./$$base.verifier > $$base.log 2>&1; \
	    status=$$?; \
	    finding=$$(grep -m1 -E "Assertion failed|violated|deadlock" $$base.log | sed 's/^[[:space:]]*//;s/^.*\.m:[0-9.-]*: //'); \
	    if [ $$status -eq 1 ] && [ -n "$$finding" ]; then \
	      echo "fault $$name $$guard: caught after $$(grep -c '^Rule' $$base.log) steps: $$finding"; \
	    else \
	      echo "fault $$name $$guard: NOT CAUGHT (exit $$status)"; missed=$$((missed + 1)); \
	    fi; \
	  done; \
	done; \
	[ $$missed -eq 0 ]
