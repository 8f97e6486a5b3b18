# Simulator commands of the project's own tests

SIM_THREADS ?= 4

# Compile and run one testbench in four states from all-X
# $(1) top, $(2) cell libraries, $(3) include folder, $(4) sources, $(5) plusargs
# Timing checks and specify paths are off because the cell models carry no delays.
sim_command = $(SIMULATOR) sim -nospecify --threads $(SIM_THREADS) $(addprefix -v ,$(2)) $(addprefix +incdir+,$(3)) \
  --top $(1) $(4) $(5)
