# Protocol model checks

MODEL_BUILD ?= build/protocol
MODEL_THREADS ?= 4
MODEL_FAULT_THREADS ?= 1
MODEL_TIMEOUT ?= 300
MODELS := visited_messages bank_pipeline
MODEL_FAULTS := $(basename $(notdir $(wildcard protocol/faults/*.sed)))

# Reachable states of each model as written
visited_messages_STATES := 3450676
bank_pipeline_STATES := 2808303

.PHONY: model $(MODELS:%=model-%) $(MODEL_FAULTS:%=model-fault-%)

model: $(MODELS:%=model-%) $(MODEL_FAULTS:%=model-fault-%)
	@echo "model: every model passed and every seeded fault was caught"

# Check one model for errors and for its state count
$(MODELS:%=model-%): model-%:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $* generating verifier"
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c protocol/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: $* checking, at most $(MODEL_TIMEOUT) s"
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log); \
	echo "model: $* exit $$status, $$summary"; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  sed -n '/error trace/,$$p' $(MODEL_BUILD)/$*.log | head -200; \
	  echo "model: $* FAILED"; exit 1; \
	fi; \
	states=$$(echo "$$summary" | awk '{print $$1}'); \
	if [ "$$states" != "$($*_STATES)" ]; then \
	  echo "model: $* explored $$states states, expected $($*_STATES)"; exit 1; \
	fi; \
	echo "model: $* passed"

# Run a model with a seeded fault, which must end in an error that its expect line matches
$(MODEL_FAULTS:%=model-fault-%): model-fault-%:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/faults
	@model=$$(echo $* | cut -d. -f1); \
	expect=$$(sed -n 's/^# expect: //p' protocol/faults/$*.sed); \
	if [ -z "$$expect" ]; then echo "model: fault $* names no expected error"; exit 1; fi; \
	sed -f protocol/faults/$*.sed protocol/$$model.m > $(MODEL_BUILD)/faults/$*.m; \
	if cmp -s protocol/$$model.m $(MODEL_BUILD)/faults/$*.m; then \
	  echo "model: fault $* changes nothing in $$model.m"; exit 1; \
	fi; \
	echo "model: fault $* expecting \"$$expect\""; \
	rumur --threads $(MODEL_FAULT_THREADS) --output $(MODEL_BUILD)/faults/$*.c $(MODEL_BUILD)/faults/$*.m > /dev/null && \
	cc -O2 -mcx16 -o $(MODEL_BUILD)/faults/$* $(MODEL_BUILD)/faults/$*.c -lpthread || exit 1; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/faults/$* > $(MODEL_BUILD)/faults/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qE "$$expect" $(MODEL_BUILD)/faults/$*.log; then \
	  echo "model: fault $* not caught (exit $$status)"; exit 1; \
	fi; \
	echo "model: fault $* caught, trace in $(MODEL_BUILD)/faults/$*.log"
