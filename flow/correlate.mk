# The flow's timing of the final layout beside sign-off's, one router session a corner on the final SPEF
CORRELATE_DB ?= $(FINAL_DB)
CORRELATE_SPEF ?= $(FINAL_SPEF)
CORRELATE_DEF ?= $(FINAL_DEF)
CORRELATE_SIGNOFF ?= $(LEVEL_BUILD)/so_timing
CORRELATE_DIR ?= $(LEVEL_BUILD)/correlate
CORRELATE_CASES = tests/cases/correlate

.PHONY: so-timing correlate test-correlate

# sign-off's timing checks of the final layout, whose figures the comparison reads
so-timing:
	@test -f $(FINAL_DEF) || { echo "so-timing: no final DEF, run make finish" >&2; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT) --only timing --out $(CORRELATE_SIGNOFF) -j 2

correlate:
	@for file in $(CORRELATE_DB) $(CORRELATE_SPEF) $(CORRELATE_DEF); do \
	  test -s $$file || { echo "correlate: missing $$file, run make finish" >&2; exit 1; }; done
	@mkdir -p $(CORRELATE_DIR)
	rm -f $(CORRELATE_DIR)/*.txt
	for corner in slow typical fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/correlate.tcl RUN_LOG_NAME_STEM=correlate_$$corner CORNERS=$$corner \
	    CORRELATE_DB=$(abspath $(CORRELATE_DB)) CORRELATE_SPEF=$(abspath $(CORRELATE_SPEF)) \
	    CORRELATE_SDC=constraints/brenta_era_func.sdc CORRELATE_FILE=$(CURDIR)/$(CORRELATE_DIR)/$$corner.txt || exit 1; \
	done
	$(PYTHON_EXE) scripts/correlate_table.py --flow $(CORRELATE_DIR) --signoff $(CORRELATE_SIGNOFF)/report.json \
	  --def $(CORRELATE_DEF) --frozen-start $(BASE_DEF) | tee $(CORRELATE_DIR)/table.txt

# the comparison must fail where the flow's setup slack is 25 ps off sign-off's, and where a report's
# second layout (the frozen check's start) differs from the one timed and is not named as the start
test-correlate:
	$(PYTHON_EXE) scripts/correlate_table.py --flow $(CORRELATE_CASES)/slack_off --signoff $(CORRELATE_CASES)/report.json \
	  --def $(CORRELATE_CASES)/layout.def; \
	  test $$? -eq 1 || { echo "the comparison passed a setup slack 25 ps off sign-off's" >&2; exit 1; }
	$(PYTHON_EXE) scripts/correlate_table.py --flow $(CORRELATE_CASES)/agree --signoff $(CORRELATE_CASES)/report.json \
	  --def $(CORRELATE_CASES)/layout.def
	@echo "the comparison rejects $(CORRELATE_CASES)/slack_off"
	$(PYTHON_EXE) scripts/correlate_table.py --flow $(CORRELATE_CASES)/agree --signoff $(CORRELATE_CASES)/report_frozen.json \
	  --def $(CORRELATE_CASES)/layout.def; \
	  test $$? -eq 1 || { echo "the comparison took the frozen check's start for the timed layout" >&2; exit 1; }
	$(PYTHON_EXE) scripts/correlate_table.py --flow $(CORRELATE_CASES)/agree --signoff $(CORRELATE_CASES)/report_frozen.json \
	  --def $(CORRELATE_CASES)/layout.def --frozen-start $(FLOW_WORK)/results/asap7/$(LEVEL)/base/6_final.def
	@echo "the comparison leaves out the frozen check's start only when told which it is"
