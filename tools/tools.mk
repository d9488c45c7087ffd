# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl -design $(DESIGN_JSON) -sdc $(SDC_FILE) \
            -platform $(PLATFORM_COPY) -out $(SYNTH_DIR) -channels $(CHANNELS) -threads $(NUM_CORES) \
            -defines "$(RTL_DEFINES)"

# place and route
ROUTER_EXE ?= /usr/local/bin/laypnr
ORFS_TOOLS = OPENROAD_EXE=$(ROUTER_EXE)

# simulation
SIM_EXE ?= poppy
SIM_CMD = $(SIM_EXE) sim

# equivalence
EQUIV_EXE ?= eqcheck
EQUIV_CMD = $(EQUIV_EXE) --config

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version
	@$(ROUTER_EXE) -version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version
