# Protocol models

MODEL_DIR ?= murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODELS ?= atu_messages atu_bank_pipeline atu_bank_pipeline_liveness
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
BROKEN ?=
LIVENESS_EDIT := -e 's/^  PORTS: 3;/  PORTS: 2;/' -e 's/^  ENTRIES: 3;/  ENTRIES: 2;/' -e 's/^  CHECK_LIVENESS: false;/  CHECK_LIVENESS: true;/'

.PHONY: model model-broken

# Set BROKEN to one switch of the "Broken variants" list to check that variant.
model:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@checked=0; \
	for name in $(MODELS); do \
	  source=$(MODEL_DIR)/$${name%_liveness}.m; \
	  copy=$(MODEL_BUILD)/$$name.m; \
	  if [ -n "$(BROKEN)" ]; then \
	    grep -q '^  $(BROKEN): false;' $$source || continue; \
	    echo "model: $$name with $(BROKEN) set"; \
	  else \
	    echo "model: $$name"; \
	  fi; \
	  if [ $$name != $${name%_liveness} ]; then sed $(LIVENESS_EDIT) $$source; else cat $$source; fi \
	    | sed -e 's/^  $(BROKEN): false;/  $(BROKEN): true;/' > $$copy || exit 1; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$$name.c $$copy || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log | sed "s/^[[:space:]]*/model: $$name: /"; \
	  if ! grep -qE '[[:space:]][1-9][0-9]* states, ' $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED, no states explored"; exit 1; \
	  elif [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED, over $(MODEL_TIME_LIMIT) s"; exit 1; \
	  elif [ $$status -ne 0 ]; then \
	    grep -A2 'error trace for the error' $(MODEL_BUILD)/$$name.log | sed -n '3p' | sed "s/^[[:space:]]*/model: $$name FAILED: /"; \
	    echo "model: trace in $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	  checked=$$((checked + 1)); \
	done; \
	if [ $$checked -eq 0 ]; then echo "model: no model has the switch $(BROKEN)"; exit 1; fi

# Expect every broken variant to fail.
model-broken:
	@failed=0; \
	for name in $(MODELS); do \
	  switches=$$(sed -n '/Broken variants/,/^$$/s/^  \([A-Z_]*\): false;/\1/p' $(MODEL_DIR)/$$name.m); \
	  for switch in $$switches; do \
	    if $(MAKE) --no-print-directory model MODELS=$$name BROKEN=$$switch; then \
	      echo "model-broken: $$name $$switch was not caught"; failed=1; \
	    else \
	      echo "model-broken: $$name $$switch caught"; \
	    fi; \
	  done; \
	done; \
	exit $$failed
