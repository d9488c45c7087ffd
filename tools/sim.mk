# simulator command lines of the project's own benches (scan shift, four-state)
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 900

# $(call sim_run,TOP,FILE_LIST,MORE): four states from X, so every register starts unknown; files
# without a time unit (the netlist) take 1ns/1ps, and a run past SIM_TIMEOUT seconds fails
sim_run = timeout $(SIM_TIMEOUT) $(SIM_CMD) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
          --timescale 1ns/1ps $(addprefix -D ,$(RTL_DEFINES)) --top $(1) -f $(2) $(3)

# netlists run on the kit's cell models without their specify blocks, so every cell is zero-delay
sim_gate_run = $(call sim_run,$(1),$(2),-nospecify $(3))

sim_include = -I $(1)
