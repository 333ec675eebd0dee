# POWER AT OPERATING POINTS
# Every tile and the top's own cells at TT, each with the activity of a bench
# run in which its routed netlist stands in, over a window of whole input
# periods after the first segments have passed. Parasitics are those of the
# power check. The check counts the macro as sixteen times tile 0, and tile 0
# stays the tile's figure here; the other fifteen give the spread.
POINTS_DIR = $(BUILD)/power/points
POINTS_THREADS = 4
POINTS_SEED = 1

# POINTS_FROM names the build folder of the layouts and sign-off runs
# measured, build/ by default.
POINTS_FROM ?= $(BUILD)
POINTS_TILE_DEF ?= $(POINTS_FROM)/tile/final.def
POINTS_TILE_NETLIST ?= $(POINTS_FROM)/tile/final.v
POINTS_TILE_SPEF ?= $(POINTS_FROM)/signoff/mlse_tile/parasitics/TT.spef
POINTS_TILE_LIB ?= $(POINTS_FROM)/tile/mlse_tile_TT.lib
POINTS_TILE_LEF ?= $(POINTS_FROM)/tile/mlse_tile.lef
POINTS_TOP_DEF ?= $(POINTS_FROM)/top/final.def
POINTS_TOP_NETLIST ?= $(POINTS_FROM)/top/final.v
POINTS_TOP_SPEF ?= $(POINTS_FROM)/signoff/mlse_top/parasitics/TT.spef
POINTS_SIGNOFF_TILE ?= $(POINTS_FROM)/signoff/mlse_tile/activity/activity.tcl
POINTS_SIGNOFF_TOP ?= $(POINTS_FROM)/signoff/mlse_top/activity/activity.tcl
POINTS_WORKLOAD_NS = 2198.75

# Every Vt of the kit at TT, as the power check reads them
POINTS_LIBS = $(sort $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))

# OPERATING POINTS
# Sample beats per 56 cycles, idle periods after the workload, and the window
# in ns. Clock edges fall on whole and half nanoseconds, so the windows start
# and end a quarter of a cycle away from them. The workload's 36 periods
# start 3 cycles after time 0, and the windows of the running points are 30
# periods long, which holds a whole number of segments per tile at 48 and at
# 24 beats. The idle window starts 200 cycles after the last beat, when the
# last segment has left the macro. The point "workload" is the whole run from
# time 0, the power check's own basis, and "signoff" is the power check's own
# activity of that run, for tile 0 and the top.
POINTS = workload full feed half idle
point_beats_workload = 48
point_beats_full = 48
point_beats_feed = 46.48
point_beats_half = 24
point_beats_idle = 48
point_idle_periods_idle = 12
point_window_full = 283.25 1963.25
point_window_feed = 283.25 1963.25
point_window_half = 283.25 1963.25
point_window_idle = 2219.25 2667.25

TILE_INDICES = 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15

# The routed databases and the power check's files are read as they stand,
# never rebuilt from here, and a missing one stops the run.
points_inputs = @for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done

# HARNESS
# The bench with every tile as its routed netlist, or with the top as its
# routed netlist over the tiles' RTL, built with a main of our own that
# writes net activity in SAIF.
POINTS_BENCH = model/mlse_model.sv tb/mlse_tb_pkg.sv tb/mlse_tb.sv
POINTS_TILE_PARTS = $(filter-out %/mlse_top.v,$(RTL))
POINTS_VERILATE ?= $(SIM_VERILATE)
POINTS_SIM_OPTIONS = --cc --exe --build -j $(POINTS_THREADS) --timing --trace-saif --trace-underscore \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique --top-module mlse_tb --prefix Vbench -o bench -CFLAGS -O1

$(POINTS_DIR)/tile_bench/bench: flow/power/activity_main.cpp $(CELL_MODEL_DIR)/models.v $(CELL_MODEL_DIR)/physical.v
	@mkdir -p $(@D)
	$(call points_inputs,$(POINTS_TILE_NETLIST))
	$(POINTS_VERILATE) $(POINTS_SIM_OPTIONS) --Mdir $(@D) $(CURDIR)/flow/power/activity_main.cpp \
	    $(CELL_MODELS) $(POINTS_TILE_NETLIST) rtl/mlse_top.v rtl/clock_gate.v $(POINTS_BENCH) \
	    >$(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(POINTS_DIR)/top_bench/bench: flow/power/activity_main.cpp $(CELL_MODEL_DIR)/models.v $(CELL_MODEL_DIR)/physical.v
	@mkdir -p $(@D)
	$(call points_inputs,$(POINTS_TOP_NETLIST))
	$(POINTS_VERILATE) $(POINTS_SIM_OPTIONS) --Mdir $(@D) $(CURDIR)/flow/power/activity_main.cpp \
	    $(CELL_MODELS) $(POINTS_TOP_NETLIST) $(POINTS_TILE_PARTS) $(POINTS_BENCH) \
	    >$(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# ACTIVITY
# Two runs of the same seed stop at the window's start and end, and the
# activity is their difference. The whole workload is one run to the
# bench's end, which must pass.
points_comma := ,
points_space := $() $()
POINTS_SCOPES_tile = $(subst $(points_space),$(points_comma),$(foreach index,$(TILE_INDICES),mlse_tb.dut.gen_tile[$(index)].u_tile))
POINTS_SCOPES_top = mlse_tb.dut
point_run = $(POINTS_DIR)/$(1)_bench/bench +verilator+seed+$(POINTS_SEED) +seed=$(POINTS_SEED) +test=workload +period_ns=1 \
    +beats=$(point_beats_$(2)) +idle_periods=$(or $(point_idle_periods_$(2)),0) '+scopes=$(POINTS_SCOPES_$(1))'
point_saif = $(if $(point_window_$(2)), \
    $(call point_run,$(1),$(2)) +saif=$(@D)/$(1)_start.saif +until_ns=$(word 1,$(point_window_$(2))) >$(@D)/$(1)_start.log 2>&1 && \
    $(call point_run,$(1),$(2)) +saif=$(@D)/$(1)_end.saif +until_ns=$(word 2,$(point_window_$(2))) >$(@D)/$(1)_end.log 2>&1, \
    $(call point_run,$(1),$(2)) +saif=$(@D)/$(1)_end.saif >$(@D)/$(1)_end.log 2>&1 && grep -q "BENCH PASS" $(@D)/$(1)_end.log)
point_start = $(if $(point_window_$(1)),--start $(POINTS_DIR)/$(1)/$(2)_start.saif)

$(POINTS_DIR)/%/tile_end.saif: $(POINTS_DIR)/tile_bench/bench
	@mkdir -p $(@D)
	$(call point_saif,tile,$*)

$(POINTS_DIR)/%/top_end.saif: $(POINTS_DIR)/top_bench/bench
	@mkdir -p $(@D)
	$(call point_saif,top,$*)

$(POINTS_DIR)/%/tiles/activity.done: $(POINTS_DIR)/%/tile_end.saif flow/power/saif_window.py
	@mkdir -p $(addprefix $(@D)/,$(TILE_INDICES))
	python3 flow/power/saif_window.py $(call point_start,$*,tile) --end $< \
	    $(foreach index,$(TILE_INDICES),--scope 'mlse_tb.dut.gen_tile[$(index)].u_tile' --output $(@D)/$(index)/activity.txt)
	touch $@

$(POINTS_DIR)/%/top/activity.txt: $(POINTS_DIR)/%/top_end.saif flow/power/saif_window.py
	@mkdir -p $(@D)
	python3 flow/power/saif_window.py $(call point_start,$*,top) --end $< --scope mlse_tb.dut --output $@

# The power check's own activity of the workload through the same power
# script, which tells the script's share of a difference from the check
# apart from the activity's.
$(POINTS_DIR)/signoff/tiles/activity.done: flow/power/signoff_activity.py
	@mkdir -p $(@D)/0
	$(call points_inputs,$(POINTS_SIGNOFF_TILE))
	python3 flow/power/signoff_activity.py --activity $(POINTS_SIGNOFF_TILE) --netlist $(POINTS_TILE_NETLIST) \
	    --window-ns $(POINTS_WORKLOAD_NS) --output $(@D)/0/activity.txt
	touch $@

$(POINTS_DIR)/signoff/top/activity.txt: flow/power/signoff_activity.py
	@mkdir -p $(@D)
	$(call points_inputs,$(POINTS_SIGNOFF_TOP))
	python3 flow/power/signoff_activity.py --activity $(POINTS_SIGNOFF_TOP) --netlist $(POINTS_TOP_NETLIST) \
	    --window-ns $(POINTS_WORKLOAD_NS) --output $@

# POWER
# The layout tool runs OpenSTA's power commands, at the points' own thread
# count. Each tile's folder takes the activity that its point's tables hold.
$(POINTS_DIR)/%: THREADS = $(POINTS_THREADS)
POINTS_POWER = $(PNR_RUN) -log power.log $(CURDIR)/flow/power/point_power.tcl >power.out 2>&1

.SECONDEXPANSION:
$(POINTS_DIR)/%/groups.txt: $(POINTS_DIR)/$$(dir $$*)activity.done flow/power/point_power.tcl
	$(call points_inputs,$(POINTS_TILE_DEF) $(POINTS_TILE_SPEF))
	cd $(@D) && LIBS="$(POINTS_LIBS)" TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS)" \
	    DEF=$(abspath $(POINTS_TILE_DEF)) SPEF=$(abspath $(POINTS_TILE_SPEF)) SDC=$(CURDIR)/constraints/mlse_tile.func.sdc \
	    ACTIVITY=activity.txt OUT=. PORT_LOAD_OFF=1 $(POINTS_POWER) || { tail -20 power.log; exit 1; }
	grep -q "^ANNOTATED .* nets_without_activity 0$$" $(@D)/power.log || { grep ^ANNOTATED $(@D)/power.log; exit 1; }

$(POINTS_DIR)/%/top/groups.txt: $(POINTS_DIR)/%/top/activity.txt flow/power/point_power.tcl
	$(call points_inputs,$(POINTS_TOP_DEF) $(POINTS_TOP_SPEF) $(POINTS_TILE_LIB) $(POINTS_TILE_LEF))
	cd $(@D) && LIBS="$(POINTS_LIBS) $(abspath $(POINTS_TILE_LIB))" TECH_LEF=$(TECH_LEF) \
	    LEFS="$(CELL_LEFS) $(abspath $(POINTS_TILE_LEF))" \
	    DEF=$(abspath $(POINTS_TOP_DEF)) SPEF=$(abspath $(POINTS_TOP_SPEF)) SDC=$(CURDIR)/constraints/mlse_top.func.sdc \
	    ACTIVITY=activity.txt OUT=. $(POINTS_POWER) || { tail -20 power.log; exit 1; }
	grep -q "^ANNOTATED .* nets_without_activity 0$$" $(@D)/power.log || { grep ^ANNOTATED $(@D)/power.log; exit 1; }

$(POINTS_DIR)/%/top/parts.tsv: $(POINTS_DIR)/%/top/groups.txt flow/power/top_parts.py
	python3 flow/power/top_parts.py --netlist $(POINTS_TOP_NETLIST) --lef $(CELL_LEFS) $(POINTS_TILE_LEF) \
	    --power $(@D)/instances.txt --output $@

# TABLES
point_tiles = $(if $(filter signoff,$(1)),0,$(TILE_INDICES))
POINTS_RESULTS = $(foreach point,signoff $(POINTS),$(POINTS_DIR)/$(point)/top/parts.tsv \
    $(foreach index,$(call point_tiles,$(point)),$(POINTS_DIR)/$(point)/tiles/$(index)/groups.txt))

$(POINTS_DIR)/points.tsv: $(POINTS_RESULTS) flow/power/points_table.py
	python3 flow/power/points_table.py --output $@ $(foreach point,signoff $(POINTS),--point $(point)=$(POINTS_DIR)/$(point))

power-points: $(POINTS_DIR)/points.tsv

# Tile 0 by unit, with the mapping of cells to units that the tile's own
# power tables write (make power-tile).
POINTS_UNIT_MAP ?= $(BUILD)/power/tile/signoff/mapping.csv

$(POINTS_DIR)/units.tsv: $(POINTS_RESULTS) flow/power/points_units.py
	$(call points_inputs,$(POINTS_UNIT_MAP))
	python3 flow/power/points_units.py --mapping $(POINTS_UNIT_MAP) --output $@ \
	    $(foreach point,signoff $(POINTS),--point $(point)=$(POINTS_DIR)/$(point))

power-points-units: $(POINTS_DIR)/units.tsv

.PHONY: power-points power-points-units
.SECONDARY: $(foreach point,signoff $(POINTS),$(addprefix $(POINTS_DIR)/$(point)/,tile_start.saif tile_end.saif top_start.saif \
    top_end.saif tiles/activity.done top/activity.txt top/groups.txt $(foreach index,$(TILE_INDICES),tiles/$(index)/groups.txt)))
