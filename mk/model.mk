# protocol models, run outside CI
MODEL_DIR := $(BUILD)/model
MODELS := deque dep
MODEL_THREADS := 3
MODEL_TIME_LIMIT := 300

$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that is cut off by the time limit fails like a run that finds an error.
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .bin,$(MODELS)))
	@failed=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name.bin > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' $$log); \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name: FAIL, cut off after $(MODEL_TIME_LIMIT) s ($$log)"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "$$name: FAIL, $$states states, $$seconds s ($$log)"; \
	    grep -A2 "error trace for" $$log | sed -n 3p; failed=1; \
	  else \
	    echo "$$name: pass, $$states states, $$seconds s"; \
	  fi; \
	done; \
	exit $$failed

.PHONY: model
