SIGNOFF_CONFIG = signoff/$(LEVEL).toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
PLACED_DB = $(RESULTS)/3_3_place_gp.odb
PLACED_DEF = $(RESULTS)/3_3_place_gp.def
# the floorplan check reads the block's settings and then the level's own
FLOORPLAN_CONFIGS = flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG))
CI_DIR = $(LEVEL_BUILD)/ci
SIGNOFF_JOBS ?=
signoff_jobs = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

.PHONY: function placed-def early check-floorplan final-floorplan test-check-floorplan ci

# bench and sources, through sign-off
function:
	signoff run $(SIGNOFF_CONFIG) $(signoff_jobs) --only $(FUNCTION_CHECKS) --out $(CI_DIR)/function

# the globally placed layout as DEF, for sign-off and the floorplan check
placed-def: $(PLACED_DEF)

$(PLACED_DEF): $(STAMPS)/check_place.done flow/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_3_write_def \
	  DEF_SOURCE=$(CURDIR)/$(PLACED_DB) DEF_TARGET=$(CURDIR)/$@

# constraints and taps of the placed layout, every mode and corner
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) $(signoff_jobs) --early $(PLACED_DEF) --out $(CI_DIR)/early

# floorplan and scan targets of the placed layout
check-floorplan: $(PLACED_DEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan \
	  FLOORPLAN_CHECK_DESIGN=$(CURDIR)/$(PLACED_DEF) FLOORPLAN_CHECK_CONFIG="$(addprefix $(CURDIR)/,$(FLOORPLAN_CONFIGS))" \
	  FLOORPLAN_CHECK_CHAINS=$(CURDIR)/$(FLOW_WORK)/scan_chains.txt FLOORPLAN_CHECK_STAGE=placed

# Port buffers that stand more than 4 um beyond the nearest row to their pins in the final layouts,
# listed by level, so that the floorplan check fails on any other. All are the buffers of the four scan
# pairs over the north macro row, for which detailed placement finds no free site within 7 to 15 um of
# the row below (route-7, route-c64-6).
ifeq ($(LEVEL),brenta_era)
PORT_BUFFER_MISSES ?= scan_in[46] scan_out[46] scan_in[47] scan_out[47] scan_in[48] scan_out[48] \
                      scan_in[49] scan_out[49]
else
PORT_BUFFER_MISSES ?= scan_in[50] scan_out[50] scan_in[51] scan_out[51] scan_in[52] scan_out[52] \
                      scan_in[53] scan_out[53]
endif

# the same targets on the final layout: utilization, macros, pins, layers, SLVT share, chains and port
# buffers
final-floorplan:
	@test -f $(FINAL_DEF) || { echo "final-floorplan: no final DEF, run make finish" >&2; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check_floorplan \
	  FLOORPLAN_CHECK_DESIGN=$(CURDIR)/$(FINAL_DEF) FLOORPLAN_CHECK_CONFIG="$(addprefix $(CURDIR)/,$(FLOORPLAN_CONFIGS))" \
	  FLOORPLAN_CHECK_CHAINS=$(CURDIR)/$(FLOW_WORK)/scan_chains.txt FLOORPLAN_CHECK_PORT_MISSES="$(PORT_BUFFER_MISSES)"

# The same check must fail on a macro turned R180 and a pin on the south edge (whose east corners have
# no blockages either), and on a port buffer 20 um from its pin for that buffer alone, with the buffer
# at its pin passing.
FLOORPLAN_CASES = tests/cases/floorplan
FLOORPLAN_CASES_OUT = $(LEVEL_BUILD)/test/floorplan

floorplan_case = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=test_check_floorplan_$(1) \
  FLOORPLAN_CHECK_DESIGN=$(CURDIR)/$(FLOORPLAN_CASES)/$(1).def FLOORPLAN_CHECK_CONFIG=$(CURDIR)/$(FLOORPLAN_CASES)/flow_settings.mk \
  FLOORPLAN_CHECK_CHAINS=$(CURDIR)/$(FLOORPLAN_CASES)/scan_chains.txt > $(FLOORPLAN_CASES_OUT)/$(1).log 2>&1; \
  test $$? -ne 0 || { echo "the floorplan check passed $(FLOORPLAN_CASES)/$(1).def" >&2; exit 1; }

test-check-floorplan: $(PLATFORM_STAMPS)/platform.done
	@mkdir -p $(FLOORPLAN_CASES_OUT)
	$(call floorplan_case,macro_r180_pin_south)
	@grep -q '^FAIL  orientation .*is R180' $(FLOORPLAN_CASES_OUT)/macro_r180_pin_south.log && \
	  grep -q '^FAIL  pins .*scan_in\[0\] on south' $(FLOORPLAN_CASES_OUT)/macro_r180_pin_south.log && \
	  grep -q '^FAIL  corners .*north row lacks a hard blockage' $(FLOORPLAN_CASES_OUT)/macro_r180_pin_south.log || \
	  { echo "the floorplan check failed $(FLOORPLAN_CASES)/macro_r180_pin_south.def for another reason" >&2; exit 1; }
	@echo "the floorplan check rejects $(FLOORPLAN_CASES)/macro_r180_pin_south.def"
	$(call floorplan_case,port_buffer_moved)
	@grep '^FAIL  port_buffers' $(FLOORPLAN_CASES_OUT)/port_buffer_moved.log
	@grep -q '^FAIL  port_buffers  1 of 2 buffers .*pcs_valid (output1696) 21\.' $(FLOORPLAN_CASES_OUT)/port_buffer_moved.log || \
	  { echo "the floorplan check failed $(FLOORPLAN_CASES)/port_buffer_moved.def for another reason" >&2; exit 1; }
	@echo "the floorplan check rejects $(FLOORPLAN_CASES)/port_buffer_moved.def"

# CI runs its steps in three lanes that share no files. The placed lane writes the DEF in its gpl step
# and then starts early beside its other steps. Early is told that the DEF is current (-o), so that it
# never walks the stamp chain while another step of the lane does, and it is not started after a failed
# gpl step, which would leave an old DEF in place.
CI_FUNCTION_STEPS = function c64-function
CI_SIM_STEPS = four-state test-four-state test-check-gds-layers test-gds-identity test-correlate test-eco-check
CI_PLACED_STEPS = test-check-place eqcheck check-floorplan test-stack test-check-floorplan test-hold-cells
# The derivative's lane synthesizes and places it, and runs sign-off's early run and the floorplan and
# scan check on it. Its bench runs follow the block's function step, without coverage and mutants.
CI_C64_STEPS = c64-check-floorplan
CI_STEPS = $(CI_FUNCTION_STEPS) $(CI_SIM_STEPS) gpl early $(CI_PLACED_STEPS) c64-gpl c64-early $(CI_C64_STEPS)

# Six jobs is the most that either sign-off run starts at once on this design (six timing runs early,
# six mutant runs), so neither waits. Both runs and the equivalence check's two threads take 14 cores.
CI_SIGNOFF_JOBS ?= 6

ci_goals_function = function SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)
ci_goals_gpl = gpl placed-def
ci_goals_early = early SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) -o $(PLACED_DEF)
C64 = LEVEL=brenta_era_c64
C64_PLACED_DEF = build/brenta_era_c64/flow/results/asap7/brenta_era_c64/base/3_3_place_gp.def
ci_goals_c64-function = function $(C64) FUNCTION_CHECKS=lock,design,bench SIGNOFF_JOBS=2
ci_goals_c64-gpl = gpl placed-def $(C64)
ci_goals_c64-early = early $(C64) SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) -o $(C64_PLACED_DEF)
ci_goals_c64-check-floorplan = check-floorplan $(C64) -o $(C64_PLACED_DEF)

# $(call ci_step,STEP): its log, and its verdict and seconds in STEP.result
ci_step = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(or $(ci_goals_$(1)),$(1)) > $(CI_DIR)/$(1).log 2>&1; \
  then result=PASS; else result=FAIL; fi; \
  echo "$$result $$(($$(date +%s) - start))" > $(CI_DIR)/$(1).result; \
  echo "$$result $(1) at $$(($$(date +%s) - ci_start)) s"
ci_lane = $(foreach step,$(1),$(call ci_step,$(step));)

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.result
	@# the lanes share the platform copy: build it once before they start, so that no two build it at once
	@$(MAKE) --no-print-directory platform > $(CI_DIR)/platform.log 2>&1 || { tail -20 $(CI_DIR)/platform.log; exit 1; }
	@ci_start=$$(date +%s); \
	{ $(call ci_lane,$(CI_FUNCTION_STEPS)) } & \
	{ $(call ci_lane,$(CI_SIM_STEPS)) } & \
	{ $(call ci_step,gpl); \
	  if [ "$$result" = PASS ]; then { $(call ci_step,early); } & \
	  else echo "early: not run, because the gpl step failed" | tee $(CI_DIR)/early.log; echo "FAIL 0" > $(CI_DIR)/early.result; fi; \
	  $(call ci_lane,$(CI_PLACED_STEPS)) wait; } & \
	{ $(call ci_step,c64-gpl); \
	  if [ "$$result" = PASS ]; then { $(call ci_step,c64-early); } & \
	  else echo "c64-early: not run, because the c64-gpl step failed" | tee $(CI_DIR)/c64-early.log; \
	    echo "FAIL 0" > $(CI_DIR)/c64-early.result; fi; \
	  $(call ci_lane,$(CI_C64_STEPS)) wait; } & \
	wait; \
	echo; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  read -r result seconds 2> /dev/null < $(CI_DIR)/$$step.result && took="$$seconds s" || \
	    { result=FAIL; took="no result"; }; \
	  echo "=== $$step"; \
	  if [ "$$result" = PASS ]; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$took)"; tail -3 $(CI_DIR)/$$step.log; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$took)"; tail -40 $(CI_DIR)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed in $$(($$(date +%s) - ci_start)) s"; \
	test $$failed -eq 0
