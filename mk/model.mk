# Model checking of the book's message protocol and the update sequencer's pipeline

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_BUILD ?= $(MODEL_ROOT)/build/murphi
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
RUMUR ?= rumur
CC ?= cc

MODELS := book_messages sequencer_pipeline
FAULTS_book_messages := 1 2 3 4
FAULTS_sequencer_pipeline := 1 2 3

.PHONY: model model-faults model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: rumur is missing (apt-get install rumur)" >&2; exit 1; }

# The verifier's own exit code is not trusted alone: the log must also end in its summary
model: model-tool
	@mkdir -p $(MODEL_BUILD)
	@status=0; for name in $(MODELS); do \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_ROOT)/murphi/$$name.m && \
	  $(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread && \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: pass, $$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model $$name: FAIL (exit $$rc), see $(MODEL_BUILD)/$$name.log"; status=1; \
	  fi; \
	done; exit $$status

# Each seeded fault must make its model report an error; one that passes fails this target
model-faults: model-tool
	@mkdir -p $(MODEL_BUILD)/faults
	@status=0; for pair in $(foreach m,$(MODELS),$(foreach f,$(FAULTS_$(m)),$(m):$(f))); do \
	  name=$${pair%:*}; fault=$${pair#*:}; base=$(MODEL_BUILD)/faults/$$name.fault$$fault; \
	  sed 's/^  FAULT: 0;/  FAULT: '$$fault';/' $(MODEL_ROOT)/murphi/$$name.m > $$base.m; \
	  if ! grep -q "^  FAULT: $$fault;" $$base.m; then \
	    echo "model $$name fault $$fault: FAIL, no FAULT constant to set"; status=1; continue; \
	  fi; \
	  $(RUMUR) --quiet --threads 1 --deadlock-detection stuck --output $$base.c $$base.m && \
	  $(CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || { \
	    echo "model $$name fault $$fault: FAIL, did not build"; status=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q "error(s) found" $$base.log; then \
	    echo "model $$name fault $$fault: caught, $$(grep -m1 -E 'failed|deadlock' $$base.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model $$name fault $$fault: FAIL, not caught (exit $$rc)"; status=1; \
	  fi; \
	done; exit $$status
