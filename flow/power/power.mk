# POWER OF THE ROUTED TILE
# Tables of the routed tile by unit and by class, its clock gating, and the
# glitch power of a timed replay. They read the layout, parasitics and
# activity that the tile's sign-off run left in its report folder.
# POWER_FROM names the build folder of the run measured, build/ by default.
include tools/power.mk

POWER_FROM ?= $(BUILD)
POWER_SIGNOFF = $(abspath $(POWER_FROM))/signoff/mlse_tile
POWER_DIR = $(BUILD)/power/tile
POWER_TOOL = openroad -no_splash -no_init -threads 4 -exit
POWER_ENV = POWER_LIBS="$(LIBS_TT)" DATABASE=$(POWER_SIGNOFF)/layout/final.odb SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef \
            PORTS_SDC=$(POWER_SIGNOFF)/power/ports.sdc

.PHONY: power-tile power-glitch

# UNITS, CLASSES AND CLOCK GATING
# Sign-off's own activity, so that the cells add up to its tile figure.
power-tile:
	$(call need,$(POWER_SIGNOFF)/report.json $(POWER_SIGNOFF)/activity/activity.tcl $(POWER_SIGNOFF)/layout/final.odb,run the tile's sign-off first)
	@mkdir -p $(POWER_DIR)/signoff
	$(POWER_ENV) ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl OUT=$(CURDIR)/$(POWER_DIR)/signoff \
	$(POWER_TOOL) flow/power/tile_power.tcl >$(POWER_DIR)/signoff/power.log 2>&1 || { tail -20 $(POWER_DIR)/signoff/power.log; exit 1; }
	python3 flow/power/tile_tables.py $(POWER_DIR)/signoff $(POWER_SIGNOFF)/report.json $(POWER_SIGNOFF)/power/instances.tsv \
	    >$(POWER_DIR)/signoff/tables.txt; status=$$?; cat $(POWER_DIR)/signoff/tables.txt; exit $$status

# TIMED REPLAY
# The bench's sustained workload runs on the RTL, and the ports of
# tile 0 are recorded every cycle. The routed netlist then replays them once
# with the TT delays of its layout, and the dump of a window of whole
# 56-cycle periods gives each net's transitions and its settled changes.
REPLAY_DIR = $(POWER_DIR)/replay
REPLAY_FIRST ?= 448
REPLAY_LAST ?= 1791
REPLAY_SOURCES = $(RTL) model/mlse_model.sv tb/mlse_tb_pkg.sv tb/mlse_tb.sv

$(REPLAY_DIR)/trace.txt: $(REPLAY_SOURCES) flow/power/tile_trace.sv
	@mkdir -p $(REPLAY_DIR)
	$(POWER_SIM_RUN) -Irtl -Imodel -Itb $(call POWER_SIM_TOP,mlse_tb) $(REPLAY_SOURCES) checks/icg_model.v flow/power/tile_trace.sv \
	    +test=workload +period_ns=1 '+trace_scope=mlse_tb.dut.gen_tile[0].u_tile' +trace_file=$@.new >$(REPLAY_DIR)/trace.log 2>&1 \
	    || { tail -20 $(REPLAY_DIR)/trace.log; exit 1; }
	@grep -q 'BENCH PASS' $(REPLAY_DIR)/trace.log || { tail -20 $(REPLAY_DIR)/trace.log; exit 1; }
	mv $@.new $@

$(REPLAY_DIR)/tile.sdf: flow/power/tile_sdf.tcl
	$(call need,$(POWER_SIGNOFF)/power/ports.sdc,run the tile's sign-off first)
	@mkdir -p $(REPLAY_DIR)
	$(POWER_ENV) SDF=$(CURDIR)/$@ $(POWER_TOOL) flow/power/tile_sdf.tcl >$(REPLAY_DIR)/sdf.log 2>&1 || { tail -20 $(REPLAY_DIR)/sdf.log; exit 1; }

# The kit's cell models are written for its RVT cells alone. The run takes a
# copy for each threshold voltage that the tile uses, with the cell names
# changed, and the primitives that several of the kit's files repeat once.
KIT_MODELS = $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v))

$(REPLAY_DIR)/cells.v: $(KIT_MODELS)
	@mkdir -p $(REPLAY_DIR)
	{ awk '/^primitive/ { inside = 1; keep = !seen[$$2]++ } inside && keep { print } /^endprimitive/ { inside = 0 }' $(KIT_MODELS); \
	  for flavour in L SL; do \
	      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_MODELS) | awk '/^primitive/ { inside = 1 } !inside { print } /^endprimitive/ { inside = 0 }'; \
	  done; } >$@

$(REPLAY_DIR)/timed.vcd: $(REPLAY_DIR)/trace.txt $(REPLAY_DIR)/tile.sdf $(REPLAY_DIR)/cells.v flow/power/tile_replay.sv
	cd $(REPLAY_DIR) && $(POWER_SIM_RUN) $(POWER_SIM_NETLIST) $(call POWER_SIM_SDF,tile_replay.dut,tile.sdf) $(call POWER_SIM_TOP,tile_replay) \
	    cells.v $(POWER_SIGNOFF)/layout/final.v $(CURDIR)/flow/power/tile_replay.sv \
	    +trace=trace.txt +dump=timed.vcd +first=$(REPLAY_FIRST) +last=$(REPLAY_LAST) >timed.log 2>&1 || { tail -20 timed.log; exit 1; }
	@grep -q 'REPLAY .* 0 output bits differ' $(REPLAY_DIR)/timed.log || { tail -20 $(REPLAY_DIR)/timed.log; exit 1; }

# The same replay without delays. Its transitions must equal, net by net,
# the settled changes that the timed run's dump gives.
$(REPLAY_DIR)/zero.vcd: $(REPLAY_DIR)/trace.txt $(REPLAY_DIR)/cells.v flow/power/tile_replay.sv
	cd $(REPLAY_DIR) && $(POWER_SIM_RUN) $(POWER_SIM_NETLIST) $(POWER_SIM_ZERO_DELAY) $(call POWER_SIM_TOP,tile_replay) \
	    cells.v $(POWER_SIGNOFF)/layout/final.v $(CURDIR)/flow/power/tile_replay.sv \
	    +trace=trace.txt +dump=zero.vcd +first=$(REPLAY_FIRST) +last=$(REPLAY_LAST) >zero.log 2>&1 || { tail -20 zero.log; exit 1; }
	@grep -q 'REPLAY .* 0 output bits differ' $(REPLAY_DIR)/zero.log || { tail -20 $(REPLAY_DIR)/zero.log; exit 1; }

# Power of the window, with all transitions and with the settled values alone.
# The tables of the settled run give the clock gating of the steady window.
REPLAY_START = $(REPLAY_FIRST).5
REPLAY_END = $(shell echo $$(($(REPLAY_LAST) + 1))).5

power-glitch: $(REPLAY_DIR)/timed.vcd $(REPLAY_DIR)/zero.vcd
	$(MAKE) --no-print-directory power-tile
	python3 flow/power/vcd_activity.py $(REPLAY_DIR)/timed.vcd $(POWER_DIR)/signoff/pins.tsv $(POWER_DIR)/signoff/clock_nets.txt \
	    $(REPLAY_START) $(REPLAY_END) 1.0 $(REPLAY_DIR)/activity_
	python3 flow/power/vcd_activity.py $(REPLAY_DIR)/zero.vcd $(POWER_DIR)/signoff/pins.tsv $(POWER_DIR)/signoff/clock_nets.txt \
	    $(REPLAY_START) $(REPLAY_END) 1.0 $(REPLAY_DIR)/zero_
	for kind in timed settled; do \
	    mkdir -p $(POWER_DIR)/$$kind; \
	    $(POWER_ENV) ACTIVITY=$(CURDIR)/$(REPLAY_DIR)/activity_$$kind.tcl OUT=$(CURDIR)/$(POWER_DIR)/$$kind \
	    $(POWER_TOOL) flow/power/tile_power.tcl >$(POWER_DIR)/$$kind/power.log 2>&1 || { tail -20 $(POWER_DIR)/$$kind/power.log; exit 1; }; \
	    grep -q 'UNANNOTATED PINS 0$$' $(POWER_DIR)/$$kind/power.log || { grep UNANNOTATED $(POWER_DIR)/$$kind/power.log; exit 1; }; \
	done
	python3 flow/power/tile_tables.py $(POWER_DIR)/settled - >$(POWER_DIR)/settled/tables.txt
	python3 flow/power/glitch_tables.py $(POWER_DIR)/signoff/mapping.csv $(POWER_DIR)/signoff/pins.tsv $(REPLAY_DIR)/activity_nets.csv \
	    $(POWER_DIR)/timed $(POWER_DIR)/settled $$(($(REPLAY_LAST) + 1 - $(REPLAY_FIRST))) $(REPLAY_DIR)/zero_nets.csv

include flow/power/stage.mk
