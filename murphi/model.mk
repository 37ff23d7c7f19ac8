# Protocol model checks

MODEL_DIR ?= murphi
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300
MODELS := link alloc

.PHONY: model

model:
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODELS); do \
	  echo "model $$name: generating the verifier"; \
	  rumur --deadlock-detection off --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  echo "model $$name: compiling"; \
	  cc -std=c11 -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c || exit 1; \
	  echo "model $$name: checking, limit $(MODEL_LIMIT) s"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) stdbuf -oL $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  elapsed=$$(( $$(date +%s) - start )); \
	  grep -A2 "error trace for" $(MODEL_BUILD)/$$name.log; \
	  grep "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -eq 124 ]; then echo "model $$name: FAIL, time-out after $$elapsed s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAIL, exit $$status after $$elapsed s, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model $$name: PASS in $$elapsed s"; \
	done
