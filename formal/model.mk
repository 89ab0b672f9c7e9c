# Header cache protocol models

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODELS := hc_protocol hc_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.bin)
	@set -e; for m in $(MODELS); do \
	  echo "model $$m: running"; \
	  if timeout 300 $(MODEL_DIR)/$$m.bin > $(MODEL_DIR)/$$m.log 2>&1 \
	     && grep -q "No error found" $(MODEL_DIR)/$$m.log; then \
	    grep -E "states, .* rules fired" $(MODEL_DIR)/$$m.log; \
	    echo "model $$m: pass"; \
	  else \
	    grep -v "thread" $(MODEL_DIR)/$$m.log | tail -n 60; \
	    echo "model $$m: FAIL"; \
	    exit 1; \
	  fi; \
	done

# Generate and compile each verifier
$(MODEL_DIR)/%.c: formal/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
