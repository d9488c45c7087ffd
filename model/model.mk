# protocol models, run outside CI

MODEL_DIR = $(LEVEL_BUILD)/model
MODEL_SOURCES = model/murphi
MODEL_LIMIT = 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-bursts model-handshake model-handshake-reset-error
model: model-bursts model-handshake model-handshake-reset-error

# the generated checkers use one thread, so the run times in the documents hold
$(MODEL_DIR)/bursts.c $(MODEL_DIR)/handshake.c: $(MODEL_DIR)/%.c: $(MODEL_SOURCES)/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads 1 --deadlock-detection off --pack-state off --output $@ $<

# the handshake with a core reset that loads an error response into the held response
$(MODEL_DIR)/handshake_reset_error.m: $(MODEL_SOURCES)/handshake.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^\( *RESET_KEEPS_RESPONSE:\) true;/\1 false;/' $< > $@
	grep -q "RESET_KEEPS_RESPONSE: false;" $@

$(MODEL_DIR)/handshake_reset_error.c: $(MODEL_DIR)/handshake_reset_error.m
	$(RUMUR) --threads 1 --deadlock-detection off --pack-state off --output $@ $<

$(MODEL_DIR)/bursts $(MODEL_DIR)/handshake $(MODEL_DIR)/handshake_reset_error: $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

model-bursts model-handshake: model-%: $(MODEL_DIR)/%
	@echo "model $*: running, limit $(MODEL_LIMIT) s"
	@timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	 if [ $$status -eq 124 ]; then echo "model $*: timed out after $(MODEL_LIMIT) s" >&2; exit 1; fi; \
	 if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	   sed -n '/error trace for/,$$p' $(MODEL_DIR)/$*.log | head -20 >&2; \
	   echo "model $*: failed (exit $$status), see $(MODEL_DIR)/$*.log" >&2; exit 1; fi
	@grep "states, .* rules fired" $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/model $*: /'

# passes only when the checker stops on a response captured while a core reset changes it
RESET_ERROR_TRACE = access answered as done with a value that is not its result

model-handshake-reset-error: $(MODEL_DIR)/handshake_reset_error
	@echo "model handshake_reset_error: running, limit $(MODEL_LIMIT) s, expected to fail"
	@timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/handshake_reset_error.log 2>&1; status=$$?; \
	 if [ $$status -eq 124 ]; then echo "model handshake_reset_error: timed out after $(MODEL_LIMIT) s" >&2; exit 1; fi; \
	 if [ $$status -eq 0 ] || ! grep -A2 "error trace for" $(MODEL_DIR)/handshake_reset_error.log | \
	      grep -q "$(RESET_ERROR_TRACE)"; then \
	   echo "model handshake_reset_error: no error trace for \"$(RESET_ERROR_TRACE)\" (exit $$status)," \
	        "see $(MODEL_DIR)/handshake_reset_error.log" >&2; exit 1; fi
	@grep "states, .* rules fired" $(MODEL_DIR)/handshake_reset_error.log | \
	 sed 's/^[[:space:]]*/model handshake_reset_error: error trace found after /'
