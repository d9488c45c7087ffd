include tools/sim.mk

SCAN_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
SCAN_CHAIN_LIST ?= $(FLOW_WORK)/scan_chains.txt
SCAN_CHAIN_FLOPS ?= $(FLOW_WORK)/scan_chain_flops.txt
SCAN_WORK ?= $(LEVEL_BUILD)/scan/shift
SCAN_TEST_WORK = $(LEVEL_BUILD)/scan/test
CELL_MODEL_DIR = $(KIT)/verilog/stdcell
MACRO_MODELS = $(foreach macro,$(call json_list,$(DESIGN_JSON),macros),tb/macros/$(macro).sv)
SCAN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: scan-shift test-scan-shift four-state four-state-netlist test-four-state

# kit cell models under the netlist's cell names: $(1) netlist, $(2) output
define scan_cell_models
	$(PYTHON_EXE) scripts/scan_shift_cells.py --kit $(CELL_MODEL_DIR) --netlist $(1) --out $(2)
endef

# A bench passes only on its own pass line, so that a crash or a cut-off run fails: $(1) command,
# $(2) log, $(3) pass line.
define sim_verdict
	@status=0; $(1) > $(2) 2>&1 || status=$$?; \
	  grep -iE '^(scan shift|four state)|error' $(2) | head -40; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(2); then \
	    echo "$(3) not reached (exit status $$status), see $(2)" >&2; exit 1; fi
endef

# shift through every chain against the chain list
scan-shift:
	@for file in $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_CHAIN_FLOPS); do \
	  test -f "$$file" || { echo "scan-shift: missing $$file" >&2; exit 1; }; done
	rm -rf $(SCAN_WORK)
	mkdir -p $(SCAN_WORK)
	cp $(SCAN_NETLIST) $(SCAN_WORK)/netlist.v
	cp $(SCAN_CHAIN_LIST) $(SCAN_WORK)/scan_chains.txt
	cp $(SCAN_CHAIN_FLOPS) $(SCAN_WORK)/scan_chain_flops.txt
	$(call scan_cell_models,$(SCAN_WORK)/netlist.v,$(SCAN_WORK)/cells.v)
	$(PYTHON_EXE) scripts/scan_shift_chains.py --chains $(SCAN_WORK)/scan_chains.txt \
	  --flops $(SCAN_WORK)/scan_chain_flops.txt --netlist $(SCAN_WORK)/netlist.v \
	  --out $(SCAN_WORK)/scan_shift_chains.svh --probes $(SCAN_WORK)/scan_shift_probes.svh
	printf '%s\n' $(SCAN_WORK)/cells.v $(MACRO_MODELS) $(SCAN_WORK)/netlist.v tb/scan_shift_tb.sv > $(SCAN_WORK)/files.f
	$(call sim_verdict,$(call sim_gate_run,scan_shift_tb,$(SCAN_WORK)/files.f,$(call sim_include,$(SCAN_WORK))),$(SCAN_WORK)/sim.log,SCAN SHIFT PASS)

# The shift check must fail on a chain one flop short, on a chain that reads an undriven wire, on a
# chain list with two flops swapped, and on a chain list that is missing or has a line it cannot read.
test-scan-shift:
	@mkdir -p $(SCAN_TEST_WORK)
	$(PYTHON_EXE) scripts/scan_shift_break.py --netlist $(SCAN_NETLIST) --flops $(SCAN_CHAIN_FLOPS) \
	  --chain 5 --mode short --out $(SCAN_TEST_WORK)/short_chain.v
	$(SCAN_MAKE) scan-shift SCAN_NETLIST=$(SCAN_TEST_WORK)/short_chain.v \
	  SCAN_WORK=$(SCAN_TEST_WORK)/short_chain > $(SCAN_TEST_WORK)/short_chain.log 2>&1; \
	  test $$? -ne 0 || { echo "the scan shift check passed a chain one flop short" >&2; exit 1; }
	grep -q 'SCAN SHIFT FAIL: 1 of' $(SCAN_TEST_WORK)/short_chain.log && \
	  grep -q '^scan shift: chain 5 .* it shifts like a chain of' $(SCAN_TEST_WORK)/short_chain.log || \
	  { echo "the scan shift check failed on the short chain for another reason, see $(SCAN_TEST_WORK)/short_chain.log" >&2; exit 1; }
	@grep '^scan shift: chain' $(SCAN_TEST_WORK)/short_chain.log
	$(PYTHON_EXE) scripts/scan_shift_break.py --netlist $(SCAN_NETLIST) --flops $(SCAN_CHAIN_FLOPS) \
	  --chain 9 --mode open --out $(SCAN_TEST_WORK)/open_chain.v
	$(SCAN_MAKE) scan-shift SCAN_NETLIST=$(SCAN_TEST_WORK)/open_chain.v \
	  SCAN_WORK=$(SCAN_TEST_WORK)/open_chain > $(SCAN_TEST_WORK)/open_chain.log 2>&1; \
	  test $$? -ne 0 || { echo "the scan shift check passed a chain that reads an undriven wire" >&2; exit 1; }
	grep -q 'SCAN SHIFT FAIL: 1 of' $(SCAN_TEST_WORK)/open_chain.log && \
	  grep -q '^scan shift: chain 9 .* [1-9][0-9]* unknown bits' $(SCAN_TEST_WORK)/open_chain.log || \
	  { echo "the scan shift check failed on the open chain for another reason, see $(SCAN_TEST_WORK)/open_chain.log" >&2; exit 1; }
	@grep '^scan shift: chain' $(SCAN_TEST_WORK)/open_chain.log
	$(PYTHON_EXE) scripts/scan_shift_break.py --netlist $(SCAN_NETLIST) --flops $(SCAN_CHAIN_FLOPS) \
	  --chain 3 --mode order --out $(SCAN_TEST_WORK)/swapped_flops.txt
	$(SCAN_MAKE) scan-shift SCAN_CHAIN_FLOPS=$(SCAN_TEST_WORK)/swapped_flops.txt \
	  SCAN_WORK=$(SCAN_TEST_WORK)/swapped > $(SCAN_TEST_WORK)/swapped.log 2>&1; \
	  test $$? -ne 0 || { echo "the scan shift check passed a chain list with two flops swapped" >&2; exit 1; }
	grep -q 'SCAN SHIFT FAIL: 0 of .* [1-9][0-9]* stage probes differ' $(SCAN_TEST_WORK)/swapped.log || \
	  { echo "the scan shift check failed on the swapped flops for another reason, see $(SCAN_TEST_WORK)/swapped.log" >&2; exit 1; }
	@grep -m 2 '^scan shift: .* stage' $(SCAN_TEST_WORK)/swapped.log
	$(SCAN_MAKE) scan-shift SCAN_CHAIN_LIST=tests/cases/scan_shift/unparsed_chains.txt \
	  SCAN_WORK=$(SCAN_TEST_WORK)/unparsed > $(SCAN_TEST_WORK)/unparsed.log 2>&1; \
	  test $$? -ne 0 || { echo "the scan shift check passed a chain list with an unreadable line" >&2; exit 1; }
	grep -q 'cannot parse' $(SCAN_TEST_WORK)/unparsed.log
	$(SCAN_MAKE) scan-shift SCAN_CHAIN_FLOPS=$(SCAN_TEST_WORK)/no_such_file.txt \
	  SCAN_WORK=$(SCAN_TEST_WORK)/missing > $(SCAN_TEST_WORK)/missing.log 2>&1; \
	  test $$? -ne 0 || { echo "the scan shift check passed without a chain file" >&2; exit 1; }
	grep -q 'missing $(SCAN_TEST_WORK)/no_such_file.txt' $(SCAN_TEST_WORK)/missing.log
	@echo "the scan shift check rejects a short chain, an open chain, swapped flops, an unreadable chain list and a missing one"

# four-state run of the RTL from X
FOUR_STATE_RTL ?= $(RTL_FILES)
FOUR_STATE_WORK ?= $(LEVEL_BUILD)/scan/four_state
FOUR_STATE_NETLIST ?= $(SCAN_NETLIST)
FOUR_STATE_NETLIST_WORK ?= $(LEVEL_BUILD)/scan/four_state_netlist

four-state:
	@test -n "$(FOUR_STATE_RTL)" || { echo "four-state: no RTL files in $(DESIGN_JSON)" >&2; exit 1; }
	@for file in $(FOUR_STATE_RTL); do test -f "$$file" || { echo "four-state: missing $$file" >&2; exit 1; }; done
	rm -rf $(FOUR_STATE_WORK)
	mkdir -p $(FOUR_STATE_WORK)
	printf '%s\n' $(wildcard tb/macros/*.sv) $(FOUR_STATE_RTL) tb/four_state_tb.sv > $(FOUR_STATE_WORK)/files.f
	$(call sim_verdict,$(call sim_run,four_state_tb,$(FOUR_STATE_WORK)/files.f),$(FOUR_STATE_WORK)/sim.log,FOUR STATE PASS)

# the same bench on the final netlist
four-state-netlist:
	@test -f $(FOUR_STATE_NETLIST) || { echo "four-state-netlist: missing $(FOUR_STATE_NETLIST)" >&2; exit 1; }
	rm -rf $(FOUR_STATE_NETLIST_WORK)
	mkdir -p $(FOUR_STATE_NETLIST_WORK)
	cp $(FOUR_STATE_NETLIST) $(FOUR_STATE_NETLIST_WORK)/netlist.v
	$(call scan_cell_models,$(FOUR_STATE_NETLIST_WORK)/netlist.v,$(FOUR_STATE_NETLIST_WORK)/cells.v)
	printf '%s\n' $(FOUR_STATE_NETLIST_WORK)/cells.v $(MACRO_MODELS) $(FOUR_STATE_NETLIST_WORK)/netlist.v \
	  tb/four_state_tb.sv > $(FOUR_STATE_NETLIST_WORK)/files.f
	$(call sim_verdict,$(call sim_gate_run,four_state_tb,$(FOUR_STATE_NETLIST_WORK)/files.f,+netlist),$(FOUR_STATE_NETLIST_WORK)/sim.log,FOUR STATE PASS)

# The four-state check must fail on RTL whose pcs_valid register has lost its reset.
test-four-state:
	@mkdir -p $(SCAN_TEST_WORK)
	$(PYTHON_EXE) tests/cases/four_state/drop_reset.py --source rtl/era_packer.sv --register out_valid \
	  --out $(SCAN_TEST_WORK)/no_reset/era_packer.sv
	$(SCAN_MAKE) four-state FOUR_STATE_WORK=$(SCAN_TEST_WORK)/four_state \
	  FOUR_STATE_RTL="$(patsubst rtl/era_packer.sv,$(SCAN_TEST_WORK)/no_reset/era_packer.sv,$(FOUR_STATE_RTL))" \
	  > $(SCAN_TEST_WORK)/four_state.log 2>&1; \
	  test $$? -ne 0 || { echo "the four-state check passed RTL without the reset of pcs_valid" >&2; exit 1; }
	grep -q 'four state: pcs_valid is' $(SCAN_TEST_WORK)/four_state.log || \
	  { echo "the four-state check failed for another reason, see $(SCAN_TEST_WORK)/four_state.log" >&2; exit 1; }
	@grep -m 3 '^four state:\|FOUR STATE FAIL' $(SCAN_TEST_WORK)/four_state.log
	@echo "the four-state check rejects RTL whose pcs_valid has no reset"
