# TOOL COMMANDS OF THE ECO
# Synthesis of logic that an ECO adds to a routed layout, given the top
# module, constraints, output folder and RTL files
SYNTH_LOGIC_RUN = $(SYNTH) tools/synth_logic.tcl

# Layout session of an ECO stage. Its threads are pinned apart from the flow's,
# so that the edit repeats exactly on the same 1.2 layout.
ECO_THREADS = 4
ECO_PNR_RUN = $(PNR) -exit -no_splash -threads $(ECO_THREADS)
