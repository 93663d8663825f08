MODEL_BUILD := build/model
MODEL_NAMES := rcl_messages rcl_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model model-tools
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier) | model-tools
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -v -e '^[[:space:]]*thread [0-9]*:' -e 'further liveness constraints' $(MODEL_BUILD)/$$name.log | tail -n 40 > $(MODEL_BUILD)/$$name.summary; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: no result within $(MODEL_SECONDS) s" >&2; exit 1; \
	  elif [ $$status -ne 0 ]; then \
	    cat $(MODEL_BUILD)/$$name.summary; echo "model $$name: FAIL, trace in $(MODEL_BUILD)/$$name.log" >&2; exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || { echo "model $$name: no verdict in the log" >&2; exit 1; }; \
	  echo "model $$name: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log), $$(( $$(date +%s) - start )) s"; \
	done

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v gcc > /dev/null || { echo "model: gcc not found" >&2; exit 1; }

$(MODEL_BUILD)/%.c: model/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $@ $<

# rumur's verifier needs the 16-byte compare-and-swap
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread
