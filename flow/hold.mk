HOLD_REPORT_DIR = $(FLOW_WORK)/reports/asap7/$(LEVEL)/$(LAYOUT)
HOLD_CELLS_DB ?= $(FINAL_DB)
HOLD_CELLS_NAME ?= $(basename $(notdir $(HOLD_CELLS_DB)))
HOLD_CELLS_REPORT ?= $(HOLD_REPORT_DIR)/hold_cells_$(HOLD_CELLS_NAME).rpt
HOLD_TEST_WORK = $(LEVEL_BUILD)/test/hold_cells

.PHONY: hold-cells test-hold-cells

# $(1) layout, $(2) report, $(3) log name
define hold_cells_run
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_cells.tcl RUN_LOG_NAME_STEM=$(3) \
	  HOLD_CELLS_DB=$(abspath $(1)) HOLD_CELLS_REPORT=$(abspath $(2))
endef

# hold buffers of a layout by the kind of endpoint that they pad
hold-cells:
	@test -f $(HOLD_CELLS_DB) || { echo "hold-cells: missing $(HOLD_CELLS_DB)" >&2; exit 1; }
	$(call hold_cells_run,$(HOLD_CELLS_DB),$(HOLD_CELLS_REPORT),hold_cells_$(HOLD_CELLS_NAME))

# The count must fail on a layout without hold buffers and on ones with a hold buffer or an ECO delay
# cell that reaches no endpoint, and must sort the buffers of a two-flop chain, with and without ECO
# delay cells.
HOLD_CASES = tests/cases/hold_cells

test-hold-cells: $(PLATFORM_STAMPS)/platform.done
	@mkdir -p $(HOLD_TEST_WORK)
	@for case in no_hold_buffers unloaded_hold_buffer unloaded_eco_cell; do \
	  $(call hold_cells_run,$(HOLD_CASES)/$$case.def,$(HOLD_TEST_WORK)/$$case.rpt,test_hold_cells_$$case) \
	    > $(HOLD_TEST_WORK)/$$case.log 2>&1; \
	  test $$? -ne 0 || { echo "the hold cell count passed $(HOLD_CASES)/$$case.def" >&2; exit 1; }; \
	  grep '^hold cells: FAIL' $(HOLD_TEST_WORK)/$$case.log || \
	    { echo "the hold cell count failed on $$case for another reason, see $(HOLD_TEST_WORK)/$$case.log" >&2; exit 1; }; \
	done
	$(call hold_cells_run,$(HOLD_CASES)/scan_hop.def,$(HOLD_TEST_WORK)/scan_hop.rpt,test_hold_cells_scan_hop) \
	  > $(HOLD_TEST_WORK)/scan_hop.log 2>&1 || \
	  { echo "the hold cell count failed on $(HOLD_CASES)/scan_hop.def, see $(HOLD_TEST_WORK)/scan_hop.log" >&2; exit 1; }
	grep -q '^scan_input  *1 ' $(HOLD_TEST_WORK)/scan_hop.rpt && grep -q '^scan_enable  *1 ' $(HOLD_TEST_WORK)/scan_hop.rpt \
	  && grep -q 'same leaf buffer  *1$$' $(HOLD_TEST_WORK)/scan_hop.rpt || \
	  { echo "the hold cell count sorted $(HOLD_CASES)/scan_hop.def wrongly, see $(HOLD_TEST_WORK)/scan_hop.rpt" >&2; exit 1; }
	$(call hold_cells_run,$(HOLD_CASES)/eco_cells.def,$(HOLD_TEST_WORK)/eco_cells.rpt,test_hold_cells_eco_cells) \
	  > $(HOLD_TEST_WORK)/eco_cells.log 2>&1 || \
	  { echo "the hold cell count failed on $(HOLD_CASES)/eco_cells.def, see $(HOLD_TEST_WORK)/eco_cells.log" >&2; exit 1; }
	grep -q '^scan_input  *2  *1  *1 ' $(HOLD_TEST_WORK)/eco_cells.rpt && grep -q '^functional  *1  *0  *1 ' $(HOLD_TEST_WORK)/eco_cells.rpt \
	  && grep -q '^scan_enable  *1  *1  *0 ' $(HOLD_TEST_WORK)/eco_cells.rpt && grep -q 'from a scan_in port  *1$$' $(HOLD_TEST_WORK)/eco_cells.rpt || \
	  { echo "the hold cell count sorted $(HOLD_CASES)/eco_cells.def wrongly, see $(HOLD_TEST_WORK)/eco_cells.rpt" >&2; exit 1; }
	@echo "the hold cell count rejects a layout without hold buffers and ones with an unloaded hold buffer or ECO delay cell"

# a count of a sign-off run's hold checks under +10 and +15 ps, by mode, corner and endpoint kind
# (scan input, port input, register to register, macro input, port output); a report, not a check
HOLD_CENSUS_RUN ?= build/signoff/$(LEVEL)
HOLD_CENSUS_ENDPOINTS ?=
.PHONY: hold-census
hold-census:
	$(PYTHON_EXE) scripts/hold_census.py $(HOLD_CENSUS_RUN) --under 10 15 $(foreach e,$(HOLD_CENSUS_ENDPOINTS),--endpoint '$(e)')
