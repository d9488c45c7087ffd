SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

# the level: the block at 48 channels (releases 1.0 and 1.1) or its 64-channel derivative, each built
# in its own folders under build/
LEVEL ?= brenta_era
ifeq ($(LEVEL),brenta_era)
CHANNELS = 48
DESIGN_JSON = design.json
FLOW_CONFIG = flow/config.mk
LEVEL_BUILD = build
else ifeq ($(LEVEL),brenta_era_c64)
CHANNELS = 64
DESIGN_JSON = designs/brenta_era_c64.json
FLOW_CONFIG = flow/config_c64.mk
LEVEL_BUILD = build/brenta_era_c64
else
$(error LEVEL is brenta_era or brenta_era_c64, not $(LEVEL))
endif

NUM_CORES ?= 4
SDC_FILE ?= constraints/brenta_era_flow.sdc

KIT = $(FLOW_HOME)/platforms/asap7
PLATFORM_COPY = build/platform/asap7_m7
SYNTH_DIR = $(LEVEL_BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(LEVEL).v
FLOW_WORK = $(LEVEL_BUILD)/flow
STAMPS = $(LEVEL_BUILD)/stamps
# both levels share one platform copy and its stamps
PLATFORM_STAMPS = build/stamps
RESULTS = $(FLOW_WORK)/results/asap7/$(LEVEL)/base
PYTHON_EXE ?= python3
EXTRACT_EXE ?= openroad

include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
       WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(NUM_CORES) $(ORFS_TOOLS)

.PHONY: all platform synth floorplan gpl place cts grt route finish check-gds-layers test-check-gds-layers \
        clock-report power-sources signoff report-place test-stack test-check-place clean FORCE
all: place

FORCE:

# A stage reruns when the hash of its inputs changes. The .inputs file is
# rewritten only then, so its date follows the content.
define stamp_in
	@mkdir -p $(1)
	@for file in $(3); do test -f "$$file" || { echo "$(2): missing input $$file" >&2; exit 1; }; done
	@new=$(1)/$(2).inputs.new.$$$$; { echo "$(4)"; sha256sum $(3); } > $$new; \
	 if cmp -s $$new $(1)/$(2).inputs; then rm $$new; \
	 else mv $$new $(1)/$(2).inputs; echo "$(2): inputs changed"; fi
endef
stamp = $(call stamp_in,$(STAMPS),$(1),$(2),$(3))

define require_hooks
	@for hook in $(1); do test -f "$$hook" || \
	 { echo "hook $$hook is missing: the flow needs it and does not run without it" >&2; exit 1; }; done
endef

unless_present = $(if $(wildcard $(1)),,FORCE)
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2) 2>/dev/null)
json_defines = $(shell python3 -c 'import json, sys; print(" ".join(f"{name}={value}" for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(1) 2>/dev/null)

# platform copy
PLATFORM_INPUTS = scripts/stack_setup.tcl $(KIT)/config.mk $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl \
                  $(KIT)/openRoad/make_tracks.tcl $(KIT)/rcx_patterns.rules $(KIT)/KLayout/asap7.lyt \
                  $(KIT)/KLayout/asap7.lyp

platform: $(PLATFORM_STAMPS)/platform.done

$(PLATFORM_STAMPS)/platform.inputs: FORCE
	$(call stamp_in,$(PLATFORM_STAMPS),platform,$(PLATFORM_INPUTS))

$(PLATFORM_STAMPS)/platform.done: $(PLATFORM_STAMPS)/platform.inputs $(call unless_present,$(PLATFORM_COPY)/removed.txt)
	tclsh scripts/stack_setup.tcl --kit $(KIT) --out $(PLATFORM_COPY)
	touch $@

# synthesis
RTL_FILES = $(call json_list,$(DESIGN_JSON),files)
RTL_INCLUDES = $(foreach dir,$(call json_list,$(DESIGN_JSON),inc),$(wildcard $(dir)/*))
RTL_DEFINES = $(call json_defines,$(DESIGN_JSON))

synth: $(STAMPS)/synth.done

$(STAMPS)/synth.inputs: FORCE | $(PLATFORM_STAMPS)/platform.done
	$(call stamp,synth,tools/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDES) $(SDC_FILE) \
	  $(PLATFORM_STAMPS)/platform.inputs,CHANNELS=$(CHANNELS))

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs $(call unless_present,$(NETLIST))
	rm -f $(NETLIST)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cell_count.rpt
	touch $@

# floorplan: netlist into the flow, floorplan, macros, taps, grid, scan swap
FLOORPLAN_HOOKS = flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl

floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.inputs: FORCE | $(STAMPS)/synth.done
	$(call require_hooks,$(FLOORPLAN_HOOKS))
	$(call stamp,floorplan,flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG)) $(FLOORPLAN_HOOKS) $(NETLIST) $(SDC_FILE) $(PLATFORM_STAMPS)/platform.inputs)

$(FLOW_WORK)/dont_use.tcl:
	@mkdir -p $(FLOW_WORK)
	echo 'set_dont_use $$::env(DONT_USE_CELLS)' > $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs $(call unless_present,$(RESULTS)/2_floorplan.odb) \
                          | $(FLOW_WORK)/dont_use.tcl
	$(ORFS) do-yosys do-1_synth do-floorplan
	touch $@

# global placement and its checks; this is as far as CI goes
PLACE_HOOKS = flow/scan_stitch.tcl

gpl: $(STAMPS)/check_place.done

$(STAMPS)/gpl.inputs: FORCE | $(STAMPS)/floorplan.done
	$(call require_hooks,$(PLACE_HOOKS))
	$(call stamp,gpl,$(PLACE_HOOKS) $(STAMPS)/floorplan.inputs)

$(STAMPS)/gpl.done: $(STAMPS)/gpl.inputs $(call unless_present,$(RESULTS)/3_3_place_gp.odb)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/check_place.inputs: FORCE | $(STAMPS)/gpl.done
	$(call stamp,check_place,flow/check_place.tcl $(SDC_FILE) $(STAMPS)/gpl.inputs)

$(STAMPS)/check_place.done: $(STAMPS)/check_place.inputs
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_3_check_place
	touch $@

# placement: repair, detailed placement, timing repair
place: $(STAMPS)/place.done

RESIZE_HOOKS = flow/port_buffers.tcl flow/port_sites.tcl flow/port_sites_record.tcl

$(STAMPS)/place.inputs: FORCE | $(STAMPS)/check_place.done
	$(call require_hooks,$(RESIZE_HOOKS))
	$(call stamp,place,$(RESIZE_HOOKS) $(STAMPS)/gpl.inputs)

# The clock tree stage reads 3_place.odb, so the repaired database takes that name.
$(STAMPS)/place.done: $(STAMPS)/place.inputs $(call unless_present,$(RESULTS)/3_6_place_repair_timing.odb) \
                      | $(FLOW_WORK)/dont_use.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	touch $@

# clock trees, the SRAM clock pins on buffers of the register tree, the scan chains in tree order, and
# repair against the built trees
CTS_HOOKS = flow/cts_prepare.tcl flow/cts_repair.tcl flow/scan_reorder.tcl

cts: $(STAMPS)/cts.done

$(STAMPS)/cts.inputs: FORCE | $(STAMPS)/place.done
	$(call require_hooks,$(CTS_HOOKS))
	$(call stamp,cts,$(CTS_HOOKS) $(STAMPS)/place.inputs)

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs $(call unless_present,$(RESULTS)/4_cts.odb) | $(FLOW_WORK)/dont_use.tcl
	$(ORFS) do-cts
	touch $@

# global routing, with its repair, antenna repair and a timing report; detailed routing starts only
# from a global route that the report passes
GRT_HOOKS = flow/grt_report.tcl
GRT_REPORT = $(FLOW_WORK)/reports/asap7/$(LEVEL)/base/5_1_grt_timing.txt

grt: $(STAMPS)/grt.done

$(STAMPS)/grt.inputs: FORCE | $(STAMPS)/cts.done
	$(call require_hooks,$(GRT_HOOKS))
	$(call stamp,grt,$(GRT_HOOKS) $(STAMPS)/cts.inputs)

$(STAMPS)/grt.done: $(STAMPS)/grt.inputs $(call unless_present,$(RESULTS)/5_1_grt.odb) | $(FLOW_WORK)/dont_use.tcl
	rm -f $(GRT_REPORT)
	$(ORFS) do-5_1_grt
	cat $(GRT_REPORT)
	@grep -qx 'verdict: route' $(GRT_REPORT) || { echo "grt: the global route is not good enough to route in detail" >&2; exit 1; }
	touch $@

# detailed routing, antenna repair and fill cells
ROUTE_HOOKS = flow/route_pin_access.tcl

route: $(STAMPS)/route.done

$(STAMPS)/route.inputs: FORCE | $(STAMPS)/grt.done
	$(call require_hooks,$(ROUTE_HOOKS))
	$(call stamp,route,$(ROUTE_HOOKS) $(STAMPS)/grt.inputs)

$(STAMPS)/route.done: $(STAMPS)/route.inputs $(call unless_present,$(RESULTS)/5_route.odb)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final database, DEF and report, the extracted parasitics and the merged GDS
BASE_DEF = $(RESULTS)/6_final.def
BASE_GDS = $(RESULTS)/6_final.gds
BASE_SPEF = $(RESULTS)/6_final.spef

# The layout that sign-off, the views and the checks of the final layout read: base is the flow's own
# (release 1.0), eco the one that the timing ECO builds from it (release 1.1).
LAYOUT ?= eco
LAYOUT_RESULTS = $(FLOW_WORK)/results/asap7/$(LEVEL)/$(LAYOUT)
LAYOUT_DONE = $(STAMPS)/$(if $(filter eco,$(LAYOUT)),eco,finish).done
FINAL_DB = $(LAYOUT_RESULTS)/6_final.odb
FINAL_DEF = $(LAYOUT_RESULTS)/6_final.def
FINAL_GDS = $(LAYOUT_RESULTS)/6_final.gds
FINAL_SPEF = $(LAYOUT_RESULTS)/6_final.spef

finish: $(STAMPS)/finish.done

$(STAMPS)/finish.inputs: FORCE | $(STAMPS)/route.done
	$(call stamp,finish,flow/extract.tcl flow/layout_picture.py $(STAMPS)/route.inputs)

# The final report extracts with the router, whose capacitance came out 15 to 20% above sign-off's on the
# same layout and rules. The SPEF is therefore extracted again from the final DEF, as sign-off does, and
# replaces the router's. The final report's own timing stays on the router's parasitics.
$(STAMPS)/finish.done: $(STAMPS)/finish.inputs $(call unless_present,$(BASE_GDS))
	$(ORFS) do-finish
	rm -f $(BASE_SPEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=6_extract OPENROAD_EXE=$(EXTRACT_EXE) \
	  EXTRACT_DEF=$(CURDIR)/$(BASE_DEF) EXTRACT_SPEF=$(CURDIR)/$(BASE_SPEF)
	@test -s $(BASE_SPEF) || { echo "finish: the extraction wrote no $(BASE_SPEF)" >&2; exit 1; }
	$(ORFS) do-gds
	touch $@

# no shape above M7 in the final GDS, by the kit's own layer numbers
KIT_LYT = $(KIT)/KLayout/asap7.lyt
CHECK_GDS_LAYERS = $(PYTHON_EXE) scripts/check_gds_layers.py --lyt $(KIT_LYT)

check-gds-layers:
	@test -f $(FINAL_GDS) || { echo "check-gds-layers: no final GDS, run make finish" >&2; exit 1; }
	$(CHECK_GDS_LAYERS) $(FINAL_GDS)

GDS_CASES = $(LEVEL_BUILD)/test/gds_layers

# the two small layouts are written at test time, so that no GDS is committed
test-check-gds-layers:
	@mkdir -p $(GDS_CASES)
	$(PYTHON_EXE) tests/cases/gds_layers/make_cases.py $(GDS_CASES)
	$(CHECK_GDS_LAYERS) $(GDS_CASES)/clean.gds
	$(CHECK_GDS_LAYERS) $(GDS_CASES)/m8_box.gds; \
	  test $$? -eq 1 || { echo "the GDS layer check passed a GDS with an M8 box" >&2; exit 1; }
	@echo "the GDS layer check rejects $(GDS_CASES)/m8_box.gds"

# skew and insertion delay of each clock at each corner, after the tree (CLOCK_STAGE=cts, estimated
# wires) or on the final layout (CLOCK_STAGE=final, the final SPEF), as they stand, without rebuilding them
CLOCK_STAGE ?= cts
CLOCK_DB = $(if $(filter final,$(CLOCK_STAGE)),$(LAYOUT_RESULTS)/6_final,$(RESULTS)/4_cts)
CLOCK_REPORT = $(FLOW_WORK)/reports/asap7/$(LEVEL)/$(if $(filter final,$(CLOCK_STAGE)),$(LAYOUT),base)/clock_$(CLOCK_STAGE).rpt

clock-report:
	@test -f $(CLOCK_DB).odb || { echo "clock-report: no $(CLOCK_DB).odb, run the flow first" >&2; exit 1; }
	@test $(CLOCK_STAGE) != final -o -s $(FINAL_SPEF) || { echo "clock-report: no $(FINAL_SPEF), run make finish" >&2; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(CLOCK_STAGE) \
	  CORNERS="slow typical fast" CLOCK_REPORT_DB=$(CURDIR)/$(CLOCK_DB).odb \
	  CLOCK_REPORT_SDC=$(CURDIR)/$(CLOCK_DB).sdc CLOCK_REPORT_FILE=$(CURDIR)/$(CLOCK_REPORT) \
	  CLOCK_REPORT_SPEF=$(if $(filter final,$(CLOCK_STAGE)),$(CURDIR)/$(FINAL_SPEF))

# IR sources at both ends of every M7 strap, from the final DEF; the sign-off configuration must list
# exactly these
POWER_SOURCES = $(FLOW_WORK)/reports/asap7/$(LEVEL)/$(LAYOUT)/power_sources.toml

power-sources:
	@test -f $(FINAL_DEF) || { echo "power-sources: no final DEF, run make finish" >&2; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/power_sources.tcl RUN_LOG_NAME_STEM=6_power_sources \
	  POWER_SOURCES_DEF=$(CURDIR)/$(FINAL_DEF) POWER_SOURCES_FILE=$(CURDIR)/$(POWER_SOURCES)
	python3 -c 'import sys, tomllib; \
	  load = lambda path: tomllib.load(open(path, "rb")).get("power", {}).get("sources"); \
	  sys.exit(0 if load(sys.argv[1]) == load(sys.argv[2]) else \
	  "power sources in " + sys.argv[2] + " differ from the final DEF (" + sys.argv[1] + ")")' \
	  $(POWER_SOURCES) $(SIGNOFF_CONFIG)
	@echo "power sources in $(SIGNOFF_CONFIG) match the final DEF"

# the whole sign-off run and the project's own checks of the final layout; every one runs, and any
# failure fails the target (SIGNOFF_ARGS="-j 4" keeps a large layout within memory)
SIGNOFF_ARGS ?=

# the whole sign-off run, then the project's own checks of the final layout; each runs whatever
# failed before it, and the last line counts them
SIGNOFF_OWN_CHECKS = check-gds-layers power-sources final-floorplan scan-shift test-scan-shift four-state \
                     four-state-netlist eqcheck-final views test-views compare-views test-compare-views \
                     hold-cells correlate

# Without LEVEL on the command line, make signoff builds and signs both levels, each with its own log
# under build/, once the shared platform copy stands, and passes only when both do. The levels run one
# after the other: the sign-off command of the derivative alone held 21.6 GB and the machine's use
# peaked at 37 GB of 47 (signoff-c64-3), so two side by side run out of memory.
SIGNOFF_LEVELS = brenta_era brenta_era_c64

ifeq ($(origin LEVEL),file)
signoff: platform
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: $$level, log build/signoff_$$level.log"; \
	  $(MAKE) --no-print-directory signoff LEVEL=$$level > build/signoff_$$level.log 2>&1 || status=1; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "== $$level"; \
	  grep -E '^(SIGNOFF |own checks: |FAIL |signoff: )' build/signoff_$$level.log || { echo "signoff: no verdict for $$level"; status=1; }; \
	done; \
	echo "signoff: both levels $$(test $$status -eq 0 && echo passed || echo failed)"; \
	exit $$status
else
signoff: $(LAYOUT_DONE)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT) $(SIGNOFF_ARGS) || status=1; \
	verdict=$$($(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	  build/signoff/$(LEVEL)/report.json 2> /dev/null); \
	test "$$verdict" = PASS || { echo "signoff: $(LEVEL) reads $${verdict:-no verdict}, not PASS"; status=1; }; \
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=final || status=1; \
	passed=0; failed=0; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check CORRELATE_SIGNOFF=build/signoff/$(LEVEL); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); status=1; echo "FAIL $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	exit $$status
endif

# slack at both corners, cells and utilization of the repaired placement as
# it stands, without rebuilding it
report-place:
	@test -f $(RESULTS)/3_6_place_repair_timing.odb || { echo "report-place: no repaired placement" >&2; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_6_report_place

# tests
test-stack: $(PLATFORM_STAMPS)/platform.done
	@mkdir -p build/platform/test
	tclsh scripts/stack_setup.tcl --check $(KIT)/lef/asap7_tech_1x_201209.lef > build/platform/test/kit_lef.log; \
	  test $$? -eq 1 || { echo "the unmodified kit LEF passed the stack check" >&2; exit 1; }
	@tail -1 build/platform/test/kit_lef.log
	tclsh tests/cases/stack_setup/partial_strip.tcl $(KIT)/lef/asap7_tech_1x_201209.lef build/platform/test/partial.lef
	tclsh tests/cases/stack_setup/arguments.tcl $(KIT) build/platform/test/arguments
	tclsh scripts/stack_setup.tcl --check $(PLATFORM_COPY)

BAD_SDC = $(FLOW_WORK)/test/missing_port.sdc

test-check-place: $(STAMPS)/gpl.done
	@mkdir -p $(dir $(BAD_SDC))
	{ cat $(SDC_FILE); echo 'set_input_delay 100 -clock core_clk [get_ports no_such_port]'; } > $(BAD_SDC)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=test_check_place \
	  SDC_FILE=$(CURDIR)/$(BAD_SDC) REPORTS_DIR=$(CURDIR)/$(dir $(BAD_SDC)); \
	  test $$? -ne 0 || { echo "check_place passed a constraint on a port that does not exist" >&2; exit 1; }
	@echo "check_place rejects $(BAD_SDC)"

clean:
	rm -rf $(PLATFORM_COPY) build/platform/test $(SYNTH_DIR) $(FLOW_WORK) $(STAMPS)

include tools/eqcheck.mk
include flow/checks.mk
include flow/correlate.mk
include flow/hold.mk
include flow/scan_checks.mk
include flow/views.mk
include flow/pictures.mk
include flow/eco.mk
include model/model.mk
include flow/gds.mk
