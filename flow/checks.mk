SIGNOFF_CONFIG = signoff/brenta_era.toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
PLACED_DB = $(RESULTS)/3_3_place_gp.odb
PLACED_DEF = $(RESULTS)/3_3_place_gp.def
CI_DIR = build/ci

.PHONY: function placed-def early check-floorplan final-floorplan test-check-floorplan ci

# bench and sources, through sign-off
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(CI_DIR)/function

# the globally placed layout as DEF, for sign-off and the floorplan check
placed-def: $(PLACED_DEF)

$(PLACED_DEF): $(STAMPS)/check_place.done flow/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_3_write_def \
	  DEF_SOURCE=$(CURDIR)/$(PLACED_DB) DEF_TARGET=$(CURDIR)/$@

# constraints and taps of the placed layout, every mode and corner
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/early

# floorplan and scan targets of the placed layout
check-floorplan: $(PLACED_DEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan \
	  FLOORPLAN_CHECK_DESIGN=$(CURDIR)/$(PLACED_DEF) FLOORPLAN_CHECK_CONFIG=$(CURDIR)/flow/config.mk \
	  FLOORPLAN_CHECK_CHAINS=$(CURDIR)/$(FLOW_WORK)/scan_chains.txt

# the same targets on the final layout: utilization, macros, pins, layers, SLVT share and chains
final-floorplan:
	@test -f $(FINAL_DEF) || { echo "final-floorplan: no final DEF, run make finish" >&2; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check_floorplan \
	  FLOORPLAN_CHECK_DESIGN=$(CURDIR)/$(FINAL_DEF) FLOORPLAN_CHECK_CONFIG=$(CURDIR)/flow/config.mk \
	  FLOORPLAN_CHECK_CHAINS=$(CURDIR)/$(FLOW_WORK)/scan_chains.txt

# the same check must fail on a macro turned R180 and a pin on the south edge
test-check-floorplan: $(STAMPS)/platform.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=test_check_floorplan \
	  FLOORPLAN_CHECK_DESIGN=$(CURDIR)/tests/cases/floorplan/macro_r180_pin_south.def \
	  FLOORPLAN_CHECK_CONFIG=$(CURDIR)/tests/cases/floorplan/flow_settings.mk \
	  FLOORPLAN_CHECK_CHAINS=$(CURDIR)/tests/cases/floorplan/scan_chains.txt; \
	  test $$? -ne 0 || { echo "the floorplan check passed a bad floorplan" >&2; exit 1; }
	@echo "the floorplan check rejects tests/cases/floorplan/macro_r180_pin_south.def"

# everything CI runs, each step counted; the last line is the count
CI_STEPS = function four-state test-four-state test-stack test-check-gds-layers test-correlate gpl test-check-place eqcheck early \
           check-floorplan test-check-floorplan

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; tail -3 $(CI_DIR)/$$step.log; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; tail -40 $(CI_DIR)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
