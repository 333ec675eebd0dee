# TOOL COMMANDS
THREADS ?= 8

SYNTH = gatesyn
PNR   = laypnr
SIM   = poppy
EQUIV = eqcheck

# Synthesis script, given the top module, constraints, output folder and RTL files.
# BLACKBOX and PARAMETERS in the environment name black boxes and top parameters.
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout session running one Tcl script of flow/ and exiting
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# The router's own line when global routing ends with overflow
PNR_CONGESTION_FAILURE = GRT-0116] Global routing finished with congestion

# Four-state simulator (compile and run at once) and its Verilator front end
SIM_THREADS ?= $(THREADS)
SIM_RUN      = $(SIM) sim --threads $(SIM_THREADS)
SIM_VERILATE = $(SIM) verilate

# Equivalence of a netlist with its RTL, given a job folder, the netlist, the top and the RTL files
EQUIV_RUN = tools/equivalence.sh

# Simulation models of the kit's cells for netlist runs, given the Liberty files and the output file
CELL_MODELS_RUN = $(SYNTH) models $(addprefix --lib ,$(1)) -o $(2)

# Threads of the scripts that start tools themselves
export FLOW_THREADS = $(THREADS)

# Hooks with the layout tool's own options and commands, sourced by the flow scripts
export FLOW_HOOKS = $(CURDIR)/tools/hooks
