# post-route timing ECO: rounds of extraction, timing at SS, TT and FF, delay cells on short paths and
# an incremental route, from the routed layout that make finish builds
ECO_WORK = $(LEVEL_BUILD)/eco
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(LEVEL)/$(ECO_VARIANT)
ECO_START = $(ECO_WORK)/start.odb
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS = $(ECO_RESULTS)/6_final.gds
ECO_FINAL_SPEF = $(ECO_RESULTS)/6_final.spef
# the global route's last congestion report, after any port buffers were put back
ECO_GRT_CONGESTION = $(FLOW_WORK)/reports/asap7/$(LEVEL)/base/congestion_post_recover_power.rpt
ECO_PORT_CONGESTION = $(FLOW_WORK)/reports/asap7/$(LEVEL)/base/congestion_post_port_buffers.rpt
ECO_START_CONGESTION = $(ECO_WORK)/round0_congestion.rpt

# The stage repeats exactly only at a fixed thread count, so it does not follow NUM_CORES.
ECO_THREADS = 8
ECO_HOLD_GOAL_PS = 10
ECO_HOLD_EDIT_PS = 11
ECO_HOLD_AIM_PS = 15
ECO_HOLD_LIST_PS = 15
ECO_SETUP_MARGIN_PS = 5

# The setup bound at SS keeps the routed start's slack less the margin for rerouting, taken from each
# level's own start (start). The overflow bound is the level's global-route floor (ROUTE_MAX_OVERFLOW in
# its flow settings).
ECO_SETUP_BOUND_PS = start
ifeq ($(LEVEL),brenta_era)
ECO_OVERFLOW_BOUND = 5
else
ECO_OVERFLOW_BOUND = 10
endif
ECO_BOUND_FILE = $(ECO_WORK)/setup_bound.txt
eco_bound = $$(cat $(ECO_BOUND_FILE))

ECO_SETTINGS = ECO_THREADS=$(ECO_THREADS) ECO_HOLD_GOAL_PS=$(ECO_HOLD_GOAL_PS) ECO_HOLD_EDIT_PS=$(ECO_HOLD_EDIT_PS) \
               ECO_HOLD_AIM_PS=$(ECO_HOLD_AIM_PS) ECO_HOLD_LIST_PS=$(ECO_HOLD_LIST_PS) \
               ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_OVERFLOW_BOUND=$(ECO_OVERFLOW_BOUND)
ECO_CHECK_COMMAND = python3 scripts/eco_check.py --goal $(ECO_HOLD_GOAL_PS) --edit-below $(ECO_HOLD_EDIT_PS) \
                    --overflow-bound $(ECO_OVERFLOW_BOUND)
ECO_CHECK = $(ECO_CHECK_COMMAND) --setup-bound $(eco_bound)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
           WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=$(ECO_VARIANT) $(ORFS_TOOLS)
ECO_TIMING = CORNERS="slow typical fast" ECO_SCRIPTS=$(CURDIR)/flow \
             ECO_SDC=$(CURDIR)/constraints/brenta_era_func.sdc $(ECO_SETTINGS)

# $(1) layout, $(2) parasitics, $(3) congestion report, $(4) round
define eco_report
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=eco_report_$(4) \
	  $(ECO_TIMING) ECO_DB_IN=$(abspath $(1)) ECO_SPEF_IN=$(abspath $(2)) ECO_CONGESTION=$(abspath $(3)) \
	  ECO_ROUND=$(4) ECO_REPORT=$(abspath $(ECO_WORK))/round$(4).txt
endef

# $(1) round, $(2) the round before it; a round runs only if the one before it ran and missed an aim
define eco_step
	@if test -f $(ECO_WORK)/round$(2).txt; then \
	  decision=$$($(ECO_CHECK) next $(ECO_WORK)/round$(2).txt --start $(ECO_WORK)/round0.txt) || \
	    { echo "$$decision"; exit 1; }; \
	  echo "eco: after round $(2): $$decision"; \
	fi; \
	if test "$$decision" = "another round"; then \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=eco_round_$(1) \
	    $(ECO_TIMING) ECO_SETUP_BOUND_PS=$(eco_bound) ECO_DB_IN=$(abspath $(ECO_WORK))/round$(2).odb ECO_SPEF_IN=$(abspath $(ECO_WORK))/round$(2).spef \
	    ECO_CONGESTION=$(abspath $(ECO_WORK))/round$(1)_congestion.rpt ECO_DRC=$(abspath $(ECO_WORK))/round$(1)_drc.rpt \
	    ECO_EDITS=$(abspath $(ECO_WORK))/round$(1)_edits.tsv ECO_DB_OUT=$(abspath $(ECO_WORK))/round$(1).odb \
	    ECO_DEF_OUT=$(abspath $(ECO_WORK))/round$(1).def && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=eco_extract_$(1) \
	    OPENROAD_EXE=$(EXTRACT_EXE) EXTRACT_DEF=$(abspath $(ECO_WORK))/round$(1).def \
	    EXTRACT_SPEF=$(abspath $(ECO_WORK))/round$(1).spef && \
	  test -s $(ECO_WORK)/round$(1).spef && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=eco_report_$(1) \
	    $(ECO_TIMING) ECO_DB_IN=$(abspath $(ECO_WORK))/round$(1).odb ECO_SPEF_IN=$(abspath $(ECO_WORK))/round$(1).spef \
	    ECO_CONGESTION=$(abspath $(ECO_WORK))/round$(1)_congestion.rpt ECO_ROUND=$(1) \
	    ECO_REPORT=$(abspath $(ECO_WORK))/round$(1).txt || exit 1; \
	fi
endef

.PHONY: eco eco-check test-eco-check

eco: $(STAMPS)/eco.done

$(STAMPS)/eco.inputs: FORCE | $(STAMPS)/finish.done
	$(call stamp,eco,flow/eco_timing.tcl flow/eco_report.tcl flow/eco_round.tcl scripts/eco_check.py \
	  flow/extract.tcl constraints/brenta_era_func.sdc constraints/brenta_era_common.sdc $(STAMPS)/finish.inputs,$(ECO_SETTINGS) ECO_SETUP_BOUND_PS=$(ECO_SETUP_BOUND_PS))

# The start is the routed layout of make finish, copied unchanged. Each round starts from the one
# before it, and the best routed round goes through the flow's own finishing steps as a variant.
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs $(call unless_present,$(ECO_FINAL_GDS))
	rm -rf $(ECO_WORK) $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/$(LEVEL)/$(ECO_VARIANT) \
	  $(FLOW_WORK)/objects/asap7/$(LEVEL)/$(ECO_VARIANT) $(FLOW_WORK)/reports/asap7/$(LEVEL)/$(ECO_VARIANT)
	mkdir -p $(ECO_WORK) $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_START)
	sha256sum $(BASE_DEF) $(ECO_START) > $(ECO_WORK)/start.sha256
	cat $(ECO_WORK)/start.sha256
	cp $(ECO_START) $(ECO_WORK)/round0.odb
	cp $(BASE_SPEF) $(ECO_WORK)/round0.spef
	cp $$(ls $(ECO_PORT_CONGESTION) 2> /dev/null || echo $(ECO_GRT_CONGESTION)) $(ECO_START_CONGESTION)
	$(call eco_report,$(ECO_WORK)/round0.odb,$(ECO_WORK)/round0.spef,$(ECO_START_CONGESTION),0)
	@if test "$(ECO_SETUP_BOUND_PS)" = start; then \
	  $(ECO_CHECK_COMMAND) bound $(ECO_WORK)/round0.txt --margin $(ECO_SETUP_MARGIN_PS) > $(ECO_BOUND_FILE) || \
	    { cat $(ECO_BOUND_FILE); exit 1; }; \
	else echo $(ECO_SETUP_BOUND_PS) > $(ECO_BOUND_FILE); fi
	@echo "eco: setup bound at SS $$(cat $(ECO_BOUND_FILE)) ps"
	$(call eco_step,1,0)
	$(call eco_step,2,1)
	$(call eco_step,3,2)
	@reports=$$(ls $(ECO_WORK)/round[1-9].txt 2> /dev/null || echo $(ECO_WORK)/round0.txt); \
	best=$$($(ECO_CHECK) best $$reports --start $(ECO_WORK)/round0.txt) || { echo "$$best"; exit 1; }; \
	echo "eco: keeping $$best"; \
	echo "$$best" > $(ECO_WORK)/kept.txt; \
	cp $${best%.txt}.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory eco-check
	$(ECO_ORFS) do-finish
	rm -f $(ECO_FINAL_SPEF)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=6_extract OPENROAD_EXE=$(EXTRACT_EXE) \
	  EXTRACT_DEF=$(CURDIR)/$(ECO_FINAL_DEF) EXTRACT_SPEF=$(CURDIR)/$(ECO_FINAL_SPEF)
	@test -s $(ECO_FINAL_SPEF) || { echo "eco: the extraction wrote no $(ECO_FINAL_SPEF)" >&2; exit 1; }
	$(ECO_ORFS) do-gds
	$(MAKE) --no-print-directory layout-picture LAYOUT=$(ECO_VARIANT)
	touch $@

# the round check: the kept round must leave no hold check under the goal, keep functional setup at SS
# at its bound, and add no overflow edge
eco-check:
	@test -f $(ECO_WORK)/kept.txt || { echo "eco-check: no kept round, run make eco" >&2; exit 1; }
	$(ECO_CHECK) check $$(cat $(ECO_WORK)/kept.txt) --start $(ECO_WORK)/round0.txt

ECO_CASES = tests/cases/eco
ECO_CASES_OUT = $(LEVEL_BUILD)/test/eco

# The check must pass a good round, and fail a round with a hold check under the goal, one with setup
# under its bound, one with an overflow edge added and a report with a line it can't read, each for
# its own reason.
ECO_CHECK_CASES = hold_under_goal:"under 10.0 ps" setup_under_bound:"setup WNS" \
                  overflow_added:"overflow edges against" unreadable:"can't read"

ECO_CHECK_CASE = $(ECO_CHECK_COMMAND) --setup-bound 62

test-eco-check:
	@mkdir -p $(ECO_CASES_OUT)
	@bound=$$($(ECO_CHECK_COMMAND) bound $(ECO_CASES)/start.txt --margin 5); \
	  test "$$bound" = 62.27 || { echo "the setup bound from $(ECO_CASES)/start.txt is '$$bound', not 62.27" >&2; exit 1; }; \
	  echo "the setup bound from $(ECO_CASES)/start.txt (setup +67.27 ps at slow) is $$bound ps"
	@bound=$$($(ECO_CHECK_COMMAND) bound $(ECO_CASES)/setup_low_start.txt --margin 5); \
	  test "$$bound" = 0.00 || { echo "the setup bound from $(ECO_CASES)/setup_low_start.txt is '$$bound', not 0.00" >&2; exit 1; }; \
	  echo "the setup bound from $(ECO_CASES)/setup_low_start.txt (setup +3.10 ps at slow) is $$bound ps"
	$(ECO_CHECK_CASE) check $(ECO_CASES)/good.txt --start $(ECO_CASES)/start.txt
	@for entry in $(ECO_CHECK_CASES); do \
	  case=$${entry%%:*}; reason=$${entry#*:}; \
	  $(ECO_CHECK_CASE) check $(ECO_CASES)/$$case.txt --start $(ECO_CASES)/start.txt > $(ECO_CASES_OUT)/$$case.log; \
	  test $$? -eq 1 || { echo "the eco round check passed $(ECO_CASES)/$$case.txt" >&2; exit 1; }; \
	  grep -q "$$reason" $(ECO_CASES_OUT)/$$case.log || \
	    { echo "the eco round check failed $(ECO_CASES)/$$case.txt for another reason:" >&2; cat $(ECO_CASES_OUT)/$$case.log; exit 1; }; \
	  echo "the eco round check rejects $(ECO_CASES)/$$case.txt: $$(head -1 $(ECO_CASES_OUT)/$$case.log)"; \
	done
