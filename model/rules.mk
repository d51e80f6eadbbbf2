# MURPHI MODELS

MODEL_DIR ?= model
MODEL_BUILD ?= /var/cache/tre/murphi
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODELS := flow pipeline

RUMUR := $(shell command -v rumur 2>/dev/null)

.PHONY: model model-faults model-tool

model-tool:
ifeq ($(RUMUR),)
	@echo "rumur not found, installing the apt package"
	apt-get install -y rumur || { echo "ERROR: rumur is missing and could not be installed (apt-get install rumur)"; exit 1; }
endif
	@mkdir -p $(MODEL_BUILD)

# The pipeline model leaves deadlock detection in stuttering mode, because
# its drain rule returns to the same state when the slice stops moving.
model: model-tool
	@set -e; for name in $(MODELS); do \
	  deadlock=stuttering; [ $$name = flow ] && deadlock=off; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection $$deadlock \
	    $(MODEL_DIR)/$$name.m -o $(MODEL_BUILD)/$$name.c; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  echo "model $$name"; \
	  status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log || true; \
	  if [ $$status -eq 124 ]; then echo "FAIL $$name: past $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -A2 "error trace for the error" $(MODEL_BUILD)/$$name.log || tail -20 $(MODEL_BUILD)/$$name.log; \
	    echo "FAIL $$name: see $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	  echo "PASS $$name"; \
	done

# Every fault constant in a model, set alone, must give a counterexample.
model-faults: model-tool
	@set -e; for name in $(MODELS); do \
	  deadlock=stuttering; [ $$name = flow ] && deadlock=off; \
	  for fault in $$(sed -n 's/^  \(FAULT_[A-Z_]*\): false;.*/\1/p' $(MODEL_DIR)/$$name.m); do \
	    variant=$(MODEL_BUILD)/$$name-$$fault; \
	    sed "s/^  $$fault: false;/  $$fault: true;/" $(MODEL_DIR)/$$name.m > $$variant.m; \
	    grep -q "^  $$fault: true;" $$variant.m || { echo "FAIL $$name $$fault: constant not set"; exit 1; }; \
	    rumur --threads $(MODEL_THREADS) --deadlock-detection $$deadlock $$variant.m -o $$variant.c; \
	    cc -O2 -mcx16 -o $$variant $$variant.c -lpthread; \
	    status=0; timeout $(MODEL_SECONDS) $$variant > $$variant.log 2>&1 || status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "error trace for the error" $$variant.log; then \
	      echo "PASS $$name $$fault: $$(grep -A2 'error trace for the error' $$variant.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	    else \
	      echo "FAIL $$name $$fault: no counterexample (exit $$status)"; exit 1; fi; \
	  done; \
	done
