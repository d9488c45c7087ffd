# hand-off views of the routed block
VIEWS = $(LEVEL_BUILD)/views
VIEWS_WORK = $(VIEWS)/work
VIEW_SOURCE ?= $(LAYOUT_RESULTS)
VIEW_DB = $(VIEW_SOURCE)/6_final.odb
VIEW_FINAL_SPEF = $(VIEW_SOURCE)/6_final.spef
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).spef)
VIEW_FILES = $(VIEWS)/$(LEVEL).gds $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib) $(VIEW_SPEFS) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(LEVEL)_$(mode).sdc)

# Each router session takes NUM_CORES threads, so 'make -j 3 views NUM_CORES=1' writes the three
# corners side by side on three threads.
VIEW_RUN = $(ORFS) run LOG_DIR=$(CURDIR)/$(VIEWS)/logs
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --name $(LEVEL) --def $(VIEW_SOURCE)/6_final.def

define view_inputs
	@for file in $(1); do test -s "$$file" || { echo "views: missing input $$file" >&2; exit 1; }; done
	@mkdir -p $(VIEWS_WORK)
endef

.PHONY: views check-views test-views

views: $(VIEW_FILES)
	$(CHECK_VIEWS) $(VIEWS)

check-views:
	$(CHECK_VIEWS) $(VIEWS)

# layout
$(VIEWS)/$(LEVEL).gds: $(VIEW_SOURCE)/6_final.gds
	$(call view_inputs,$<)
	cp $< $(VIEWS_WORK)/$(LEVEL).gds
	mv $(VIEWS_WORK)/$(LEVEL).gds $@

$(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v &: $(VIEW_DB) flow/write_views.tcl
	$(call view_inputs,$<)
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_layout \
	  VIEW_DB=$(abspath $(VIEW_DB)) VIEW_LEF=$(CURDIR)/$(VIEWS_WORK)/$(LEVEL).lef \
	  VIEW_NETLIST=$(CURDIR)/$(VIEWS_WORK)/$(LEVEL).v
	mv $(VIEWS_WORK)/$(LEVEL).lef $(VIEWS_WORK)/$(LEVEL).v $(VIEWS)/

# The timing views are written from the functional constraints without the port drivers, so that no
# model counts the clock port's driving cell into its arcs. The copies are made here, and the constraint
# files stay as sign-off reads them.
VIEW_TIMING_SDC = $(VIEWS_WORK)/$(LEVEL)_func_views.sdc
VIEW_COMMON_SDC = $(VIEWS_WORK)/$(LEVEL)_common_views.sdc

$(VIEW_TIMING_SDC): constraints/brenta_era_func.sdc constraints/brenta_era_common.sdc
	$(call view_inputs,$^)
	sed '/^set_driving_cell /d' constraints/brenta_era_common.sdc > $(VIEW_COMMON_SDC)
	sed 's|^source constraints/brenta_era_common.sdc$$|source $(VIEW_COMMON_SDC)|' constraints/brenta_era_func.sdc > $@.new
	@grep -qx 'source $(VIEW_COMMON_SDC)' $@.new || \
	  { echo "views: constraints/brenta_era_func.sdc no longer sources brenta_era_common.sdc" >&2; exit 1; }
	@! grep -n set_driving_cell $(VIEW_COMMON_SDC) $@.new || \
	  { echo "views: a set_driving_cell is left in the timing view constraints" >&2; exit 1; }
	mv $@.new $@

# one router session for each corner, with only that corner's libraries
$(VIEWS)/$(LEVEL)_%.lib $(VIEWS)/$(LEVEL)_%.spef: $(VIEW_DB) $(VIEW_FINAL_SPEF) $(VIEW_TIMING_SDC) \
                                                   flow/write_timing_view.tcl
	$(call view_inputs,$(VIEW_DB) $(VIEW_FINAL_SPEF) $(VIEW_TIMING_SDC))
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_timing_view.tcl RUN_LOG_NAME_STEM=views_timing_$* \
	  VIEW_NAME=$(LEVEL) VIEW_CORNER=$* VIEW_DB=$(abspath $(VIEW_DB)) VIEW_FINAL_SPEF=$(abspath $(VIEW_FINAL_SPEF)) VIEW_SDC=$(VIEW_TIMING_SDC) \
	  VIEW_LIB=$(CURDIR)/$(VIEWS_WORK)/$(LEVEL)_$*.lib VIEW_SPEF=$(CURDIR)/$(VIEWS_WORK)/$(LEVEL)_$*.spef
	mv $(VIEWS_WORK)/$(LEVEL)_$*.lib $(VIEWS_WORK)/$(LEVEL)_$*.spef $(VIEWS)/

# constraints of each mode as written by the router, with all three corners loaded
$(VIEWS)/$(LEVEL)_%.sdc: constraints/brenta_era_%.sdc constraints/brenta_era_common.sdc $(VIEW_DB) $(VIEW_SPEFS) \
                           flow/write_mode_view.tcl
	$(call view_inputs,$(filter-out %.tcl,$^))
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_mode_view.tcl RUN_LOG_NAME_STEM=views_mode_$* \
	  VIEW_DB=$(abspath $(VIEW_DB)) VIEW_MODE_SDC=constraints/brenta_era_$*.sdc \
	  $(foreach corner,$(VIEW_CORNERS),VIEW_SPEF_$(corner)=$(CURDIR)/$(VIEWS)/$(LEVEL)_$(corner).spef) \
	  VIEW_SDC=$(CURDIR)/$(VIEWS_WORK)/$(LEVEL)_$*.sdc
	mv $(VIEWS_WORK)/$(LEVEL)_$*.sdc $@

# The check must fail on a copy of the views with a port taken out of the TT Liberty, on one with the SS
# and FF Liberty files exchanged, on one with an M8 obstruction in the LEF and on one with a pin moved to
# another layer in the LEF. The copies are made at test time and link to the unchanged views.
VIEW_CASES = $(VIEWS)/test

test-views: $(VIEW_FILES)
	rm -rf $(VIEW_CASES)
	$(PYTHON_EXE) tests/cases/views/make_cases.py --name $(LEVEL) $(VIEWS) $(VIEW_CASES)
	$(CHECK_VIEWS) $(VIEWS)
	$(CHECK_VIEWS) $(VIEW_CASES)/pin_removed | tee $(VIEW_CASES)/pin_removed.log; \
	  test $$? -eq 1 || { echo "the view check passed a Liberty file without pcs_valid" >&2; exit 1; }
	@grep -q '$(LEVEL)_TT.lib: 1 ports missing, first pcs_valid' $(VIEW_CASES)/pin_removed.log || \
	  { echo "the view check failed $(VIEW_CASES)/pin_removed for another reason" >&2; exit 1; }
	$(CHECK_VIEWS) $(VIEW_CASES)/corners_swapped | tee $(VIEW_CASES)/corners_swapped.log; \
	  test $$? -eq 1 || { echo "the view check passed exchanged SS and FF Liberty files" >&2; exit 1; }
	@grep -q 'clock-to-output is not fastest at FF and slowest at SS' $(VIEW_CASES)/corners_swapped.log || \
	  { echo "the view check failed $(VIEW_CASES)/corners_swapped for another reason" >&2; exit 1; }
	$(CHECK_VIEWS) $(VIEW_CASES)/lef_m8 | tee $(VIEW_CASES)/lef_m8.log; \
	  test $$? -eq 1 || { echo "the view check passed a LEF with an M8 obstruction" >&2; exit 1; }
	@grep -q '$(LEVEL).lef: shapes on M8, which the reduced stack lacks' $(VIEW_CASES)/lef_m8.log || \
	  { echo "the view check failed $(VIEW_CASES)/lef_m8 for another reason" >&2; exit 1; }
	$(CHECK_VIEWS) $(VIEW_CASES)/lef_pin_moved | tee $(VIEW_CASES)/lef_pin_moved.log; \
	  test $$? -eq 1 || { echo "the view check passed a LEF with ing_valid on M6" >&2; exit 1; }
	@grep -q '$(LEVEL).lef: 1 pins differ from the final DEF, first ing_valid' $(VIEW_CASES)/lef_pin_moved.log || \
	  { echo "the view check failed $(VIEW_CASES)/lef_pin_moved for another reason" >&2; exit 1; }
	@echo "the view check rejects every case in $(VIEW_CASES)"

# Timing views against the block's own timing, at SS and FF, on the same layout, parasitics and
# constraints. Each corner's session measures setup and hold at the sampled inputs and clock-to-output
# at the sampled outputs, and the script reads the same arcs from the Liberty file.
VIEW_COMPARE_CORNERS = SS FF
VIEW_COMPARE_INPUTS = core_clk:ing_valid core_clk:ing_data[0] core_clk:ing_data[300] core_clk:ing_data[511] \
  core_clk:ing_channel[3] core_clk:ing_sop core_clk:ing_eop core_clk:ing_empty[5] core_clk:ing_error \
  core_clk:pcs_ready core_clk:fc_valid[0] core_clk:fc_valid[7] core_clk:fc_status[0] core_clk:fc_status[127] \
  core_clk:fc_cal_reset[4] core_clk:scan_in[1] core_clk:scan_in[40] ring_clk:ring_in_valid \
  ring_clk:ring_in_data[0] ring_clk:ring_in_data[63] ring_clk:ring_node_id[2] ring_clk:scan_in[0]
VIEW_COMPARE_OUTPUTS = core_clk:ing_ready core_clk:ing_afull[0] core_clk:ing_afull[47] core_clk:pcs_valid \
  core_clk:pcs_data[0] core_clk:pcs_data[255] core_clk:pcs_data[511] core_clk:pcs_ctrl[0] core_clk:pcs_ctrl[7] \
  core_clk:scan_out[1] core_clk:scan_out[63] ring_clk:ring_out_valid ring_clk:ring_out_data[0] \
  ring_clk:ring_out_data[63] ring_clk:scan_out[0]

# the derivative's upper channels and its six extra chains
ifeq ($(LEVEL),brenta_era_c64)
VIEW_COMPARE_INPUTS += core_clk:scan_in[69]
VIEW_COMPARE_OUTPUTS += core_clk:ing_afull[63] core_clk:scan_out[69]
endif

# 11.52 fF is a load index of every clock-to-output table, so no interpolation enters the comparison.
VIEW_COMPARE_LOAD = 11.52
# Port buffers stand at their pins, and the 1 to 3 um of port net beyond them, which the clock-to-output
# arcs leave out, is worth up to 2.4 ps at SS. The tolerance takes that and no more.
VIEW_COMPARE_TOLERANCE = 3
VIEW_COMPARE = $(PYTHON_EXE) scripts/compare_timing_view.py --name $(LEVEL) --inputs "$(VIEW_COMPARE_INPUTS)" \
  --outputs "$(VIEW_COMPARE_OUTPUTS)" --tolerance $(VIEW_COMPARE_TOLERANCE) --early-derate 0.95 --late-derate 1.05

.PHONY: compare-views test-compare-views

$(VIEWS)/compare/block_%.txt: $(VIEW_DB) $(VIEW_TIMING_SDC) $(VIEWS)/$(LEVEL)_%.spef flow/compare_timing_view.tcl
	$(call view_inputs,$(VIEW_DB) $(VIEW_TIMING_SDC) $(VIEWS)/$(LEVEL)_$*.spef)
	@mkdir -p $(dir $@)
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/compare_timing_view.tcl RUN_LOG_NAME_STEM=views_compare_$* \
	  VIEW_NAME=$(LEVEL) VIEW_CORNER=$* VIEW_DB=$(abspath $(VIEW_DB)) VIEW_SDC=$(VIEW_TIMING_SDC) \
	  VIEW_SPEF=$(CURDIR)/$(VIEWS)/$(LEVEL)_$*.spef COMPARE_INPUTS="$(VIEW_COMPARE_INPUTS)" \
	  COMPARE_OUTPUTS="$(VIEW_COMPARE_OUTPUTS)" COMPARE_LOAD=$(VIEW_COMPARE_LOAD) COMPARE_FILE=$(CURDIR)/$@.new
	mv $@.new $@

compare-views: $(foreach corner,$(VIEW_COMPARE_CORNERS),$(VIEWS)/compare/block_$(corner).txt)
	@status=0; for corner in $(VIEW_COMPARE_CORNERS); do \
	  $(VIEW_COMPARE) --lib $(VIEWS)/$(LEVEL)_$$corner.lib --measured $(VIEWS)/compare/block_$$corner.txt \
	    > $(VIEWS)/compare/$$corner.rpt || status=1; \
	  grep -E '^(worst|compare_timing_view: (PASS|FAIL [0-9]+ arcs|FAIL cannot))' $(VIEWS)/compare/$$corner.rpt; \
	done; exit $$status

# The SS Liberty file of the corners_swapped case, which is the FF one, held against the block's SS timing
# must fail on its setup and hold arcs.
COMPARE_CASES = $(VIEWS)/test_compare

test-compare-views: $(VIEWS)/compare/block_SS.txt $(VIEW_FILES)
	rm -rf $(COMPARE_CASES)
	$(PYTHON_EXE) tests/cases/views/make_cases.py --name $(LEVEL) $(VIEWS) $(COMPARE_CASES)
	$(VIEW_COMPARE) --lib $(COMPARE_CASES)/corners_swapped/$(LEVEL)_SS.lib --measured $(VIEWS)/compare/block_SS.txt \
	  > $(COMPARE_CASES)/corners_swapped.rpt; \
	  test $$? -eq 1 || { echo "the timing view comparison passed the FF view against SS timing" >&2; exit 1; }
	@grep -q '^compare_timing_view: FAIL setup ' $(COMPARE_CASES)/corners_swapped.rpt && \
	  grep -q '^compare_timing_view: FAIL hold ' $(COMPARE_CASES)/corners_swapped.rpt || \
	  { echo "the timing view comparison failed the FF view against SS timing for another reason" >&2; exit 1; }
	@echo "the timing view comparison rejects $(COMPARE_CASES)/corners_swapped/$(LEVEL)_SS.lib"
