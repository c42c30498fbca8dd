# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_TIMEOUT ?= 300

# Build one variant and run it
# $(1) name, $(2) model file, $(3) sed edit of its constants, $(4) expected
# result: pass, or a pattern that the error line must match.
define model_run
	@echo "model $(1): building"
	@mkdir -p $(MODEL_BUILD)
	@sed -e '$(3)' $(2) > $(MODEL_BUILD)/$(1).m
	@$(RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking"
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	found=$$(sed -n -e '/error trace for the error/{n;n;p;q}' -e '/property .* violated/{p;q}' \
	  $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//;s/:$$//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$(4)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): PASS, $$states in $$seconds s"; \
	  else \
	    echo "model $(1): FAIL, $$found (trace in $(MODEL_BUILD)/$(1).log)"; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && echo "$$found" | grep -q '$(4)'; then \
	  echo "model $(1): failed as expected, $$found, after $$states in $$seconds s"; \
	else \
	  echo "model $(1): FAIL, expected '$(4)' but got '$$found' (status $$status)"; exit 1; \
	fi
endef

MESSAGES := $(MODEL_DIR)/messages.m
PIPELINE := $(MODEL_DIR)/pipeline.m

.PHONY: model model-faults

model:
	$(call model_run,messages-a,$(MESSAGES),s/^  TRACK_PAGE: 0;/  TRACK_PAGE: 0;/,pass)
	$(call model_run,messages-b,$(MESSAGES),s/^  TRACK_PAGE: 0;/  TRACK_PAGE: 1;/,pass)
	$(call model_run,messages-hot,$(MESSAGES),s/^  HOT: false;/  HOT: true;/,pass)
	$(call model_run,pipeline,$(PIPELINE),s/^  FAULT: 0;/  FAULT: 0;/,pass)

# Each variant breaks one rule and must be caught
model-faults:
	$(call model_run,messages-no-busy-guard,$(MESSAGES),s/^  FAULT: 0;/  FAULT: 1;/,older data overwrote)
	$(call model_run,messages-short-aging,$(MESSAGES),s/^  FAULT: 0;/  FAULT: 2;/,stale data)
	$(call model_run,messages-second-move-early,$(MESSAGES),s/^  FAULT: 0;/  FAULT: 3;/,one tracker per page)
	$(call model_run,messages-port-window,$(MESSAGES),s/^  FAULT: 0;/  FAULT: 4;/,stale data)
	$(call model_run,messages-hot-no-exception,$(MESSAGES),s/^  FAULT: 0;/  FAULT: 5;/;s/^  HOT: false;/  HOT: true;/,job completes)
	$(call model_run,messages-recovery-order,$(MESSAGES),s/^  FAULT: 0;/  FAULT: 6;/,latest data)
	$(call model_run,messages-slow-hot-writer,$(MESSAGES),s/^  FAULT: 0;/  FAULT: 7;/,re-read)
	$(call model_run,pipeline-short-drain,$(PIPELINE),s/^  DRAIN: 8;/  DRAIN: 3;/,stale table entry)
	$(call model_run,pipeline-rmw-one-slot,$(PIPELINE),s/^  FAULT: 0;/  FAULT: 2;/,table entry)
	$(call model_run,pipeline-second-move-early,$(PIPELINE),s/^  FAULT: 0;/  FAULT: 3;/,one tracker per page)
