export DESIGN_NAME = brenta_era
export DESIGN_NICKNAME = brenta_era
export PLATFORM = asap7

# the platform copy that ends at M7, built by scripts/stack_setup.tcl
export PLATFORM_DIR = $(DESIGN_DIR)/../build/platform/asap7_m7

# libraries and corners
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow times two corners. The clock report adds the typical one, at which sign-off holds the clock
# slew, by naming it in CORNERS.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets these after this file is read, so they are overridden.
# RVT is loaded only for the clock gates and the port driver that the RTL and
# constraints name. SLVT, scan flops and clock gates stay free for repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R \
                                 DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL*
# Fill next to a cell must be of its threshold flavour, so every flavour that repair may place is listed.
override export FILL_CELLS = $(foreach flavour,L SL R,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) \
                             DECAPx1_ASAP7_75t_$(flavour) DECAPx2_ASAP7_75t_$(flavour) DECAPx4_ASAP7_75t_$(flavour) \
                             DECAPx6_ASAP7_75t_$(flavour) DECAPx10_ASAP7_75t_$(flavour))

# The floorplan's and the post-placement repair's scripts apply no dont-use
# list of their own, so they source one that the Makefile writes.
export PRE_FLOORPLAN_TCL = $(WORK_HOME)/dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(WORK_HOME)/dont_use.tcl

export SKIP_REPORT_METRICS = 1

# synthesis
export SYNTH_NETLIST_FILES = $(DESIGN_DIR)/../build/synth/brenta_era.v
export SDC_FILE = $(DESIGN_DIR)/../constraints/brenta_era_flow.sdc

# floorplan
# The outline is fixed for integration (floorplan notes, Outline). The core is 5,724 sites by 715 rows,
# 1.6:1, with the 1 um margin snapped to the site and row grid.
export DIE_AREA = 0 0 311.146 195.216
export CORE_AREA = 1.026 1.080 310.122 194.130
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# placement
# At the platform's 0.60 the logic packed into the middle of the core, near the derated routing capacity
# everywhere, while the strips beside the macro rows stayed empty. At 0.50 the RTL of release 1.3 piled
# up at about (185, 146) um, where global routing left 8 tracks on 7 horizontal edges over the derated
# capacity against the bound of 5 (route-6). 0.45, the derivative's setting, caps that pile-up.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(DESIGN_DIR)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/port_sites_record.tcl

# timing repair at both corners, in ps
export HOLD_SLACK_MARGIN = 10

# clock tree
# The tree is built from LVT BUFx12 only. Its repair runs in the hook, after the constraints are read
# again against the built tree, and the hook finds the flow constraints under its own name because
# SDC_FILE is no longer set by then.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE = $(SDC_FILE)
export CTS_SRAM_FEED_LEVELS = 3

# routing
# Detailed routing starts only from a global route whose repaired slack is above these floors, in ps,
# and whose overflow stays within the allowance. The platform derates every layer's capacity by 25%,
# and the global router leaves up to three edges a track over that derated capacity, each with free
# tracks, which detailed routing absorbs.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_report.tcl
export ROUTE_MIN_SETUP_SLACK = -20
export ROUTE_MIN_HOLD_SLACK = 0
export ROUTE_MAX_OVERFLOW = 5

# Register file pins are reached along M4 only (flow/route_pin_access.tcl).
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/route_pin_access.tcl
export ROUTE_M4_PIN_MACROS = fakeregfile_128x64

# finishing
export GDS_ALLOW_EMPTY = fake.*
