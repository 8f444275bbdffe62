MODEL_DIR := build/model
MODEL_SOURCES := model/murphi/messages.m model/murphi/pipeline.m
MODEL_THREADS := 4
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering
MODEL_CC := cc -O2 -mcx16

# each verifier exits non-zero on a violation, a failed liveness property or a deadlock
.PHONY: model
model:
	@mkdir -p $(MODEL_DIR)
	@set -e; for source in $(MODEL_SOURCES); do \
	  name=$$(basename $$source .m); \
	  $(MODEL_RUMUR) --output $(MODEL_DIR)/$$name.c $$source; \
	  $(MODEL_CC) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  echo "model $$name"; \
	  if ! $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    grep -A3 'error trace for' $(MODEL_DIR)/$$name.log || true; \
	    echo "model $$name failed, see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_DIR)/$$name.log; \
	  grep -A2 'State Space Explored' $(MODEL_DIR)/$$name.log | tail -1; \
	done
