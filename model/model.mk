# protocol models, run outside CI

MODEL_DIR = $(LEVEL_BUILD)/model
MODEL_SOURCES = model/murphi
MODEL_LIMIT = 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-bursts model-handshake
model: model-bursts model-handshake

# the generated checkers use one thread, so the run times in the documents hold
$(MODEL_DIR)/bursts.c $(MODEL_DIR)/handshake.c: $(MODEL_DIR)/%.c: $(MODEL_SOURCES)/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads 1 --deadlock-detection off --pack-state off --output $@ $<

$(MODEL_DIR)/bursts $(MODEL_DIR)/handshake: $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

model-bursts model-handshake: model-%: $(MODEL_DIR)/%
	@echo "model $*: running, limit $(MODEL_LIMIT) s"
	@timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	 if [ $$status -eq 124 ]; then echo "model $*: timed out after $(MODEL_LIMIT) s" >&2; exit 1; fi; \
	 if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	   sed -n '/error trace for/,$$p' $(MODEL_DIR)/$*.log | head -20 >&2; \
	   echo "model $*: failed (exit $$status), see $(MODEL_DIR)/$*.log" >&2; exit 1; fi
	@grep "states, .* rules fired" $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/model $*: /'
