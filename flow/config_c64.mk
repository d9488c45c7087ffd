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

# placement
# At the block's 0.50 the derivative's queue logic piled up in the middle of the core, and global
# routing left 19 gcell edges over the derated capacity, 15 of them within 15 um of the core's centre,
# while the north-east corner stayed empty. A lower target density caps that pile-up.
export PLACE_DENSITY = 0.45

# routing
# At 0.45 the global route leaves 8 edges a track over the derated capacity (route-c64-4), five of them
# along the M4 pins of one south-row macro (7 tracks against 6) and three in the logic, each with free
# tracks under the derating.
# The bound keeps the block's margin of two edges over what its global route reaches (3 against 5).
export ROUTE_MAX_OVERFLOW = 10
