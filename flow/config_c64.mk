# The 64-channel derivative takes every setting of the block and differs in its name, netlist and
# outline.
include $(dir $(DESIGN_CONFIG))config.mk

export DESIGN_NAME = brenta_era_c64
export DESIGN_NICKNAME = brenta_era_c64
export SYNTH_NETLIST_FILES = $(DESIGN_DIR)/../build/brenta_era_c64/synth/brenta_era_c64.v
export SCAN_CHAIN_DIR = $(WORK_HOME)

# floorplan
# The outline is fixed for integration (floorplan notes, Outline of the derivative). The core is 5,924
# sites by 741 rows, 1.6:1, from the trial placement at 48%, with the block's margins.
export DIE_AREA = 0 0 321.946 202.236
export CORE_AREA = 1.026 1.080 320.922 201.150
