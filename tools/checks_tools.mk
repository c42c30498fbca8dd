# Tool commands of the project checks

ifndef SIM_TOOL
include tools/tools.mk
endif

# RTL from an unknown start, in four states
XCHECK_SIMULATOR = $(SIM_TOOL) sim --timescale 1ps/1ps --top xcheck_tb

# Gate-level scan shift in four states
# The kit's cell models take their clock and data through specify blocks, which -nospecify
# turns into plain wires, so the netlist runs without an SDF.
SCAN_SIM_THREADS ?= 4
SCAN_SIMULATOR = $(SIM_TOOL) sim -nospecify --threads $(SCAN_SIM_THREADS) --top scan_shift_tb -f

# Gate-level clock controllers in four states, with the cell models as for the scan shift
CLOCK_CTRL_SIM_THREADS ?= 4
CLOCK_CTRL_SIMULATOR = $(SIM_TOOL) sim -nospecify --threads $(CLOCK_CTRL_SIM_THREADS) --timescale 1ns/1ps \
  --top clock_ctrl_netlist_tb -f

# Layout tool session of the clock tree check, on the stage's database
CLOCK_TREE_THREADS ?= 2
CLOCK_TREE_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(CLOCK_TREE_THREADS) -exit
