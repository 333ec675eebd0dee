# SIMULATOR RUNS OF THE POWER ANALYSIS
# Four threads at most, for compiling and for running, beside other work.
POWER_SIM_THREADS ?= 4
POWER_SIM_RUN = $(SIM) sim --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS)

# Delays of an SDF file on one instance, given the instance and the file. The
# timer writes no typical triple, so the late values are taken.
POWER_SIM_SDF = -sdf max:$(1)=$(2)

# Netlist runs: the cell models' registers start at 0, and a timing check that fails is reported and counted
POWER_SIM_NETLIST = -initreg 0 --violations warn

# Top module of a run, given its name
POWER_SIM_TOP = --top $(1)

# A netlist run without cell or wire delays: the models' specify blocks are left out
POWER_SIM_ZERO_DELAY = -nospecify
