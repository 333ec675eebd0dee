include tools/tools.mk

TILES ?= 16

BUILD     = build
SYNTH_DIR = $(BUILD)/synth
TILE_DIR  = $(BUILD)/tile

RTL = $(sort $(wildcard rtl/*.v))

# KIT
export PLATFORM = $(FLOW_HOME)/platforms/asap7
kit_libs = $(sort $(foreach vt,$(2),$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))
export LIBS_SS = $(call kit_libs,SS,LVT SLVT)
export LIBS_TT = $(call kit_libs,TT,LVT SLVT)
export LIBS_FF = $(call kit_libs,FF,LVT SLVT)
export TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: all ci synth-tile synth-top floorplan-tile place-tile ci-flow eqcheck-tile timing-tile picture-tile clean-tile FORCE
all: place-tile

# CONTENT STAMPS
# A stamp is rewritten only when the sum of its inputs changes, so a stage runs
# again on a change of content, never on a file date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# SYNTHESIS
SYNTH_TILE = $(SYNTH_DIR)/mlse_tile
SYNTH_TOP  = $(SYNTH_DIR)/mlse_top

$(SYNTH_TILE)/inputs.sha: FORCE
	$(call stamp,$(RTL) tools/synth.tcl tools/tools.mk constraints/mlse_tile.func.sdc,$(LIBS_SS))

$(SYNTH_TILE)/netlist.v: $(SYNTH_TILE)/inputs.sha
	$(SYNTH_RUN) mlse_tile constraints/mlse_tile.func.sdc $(SYNTH_TILE) $(RTL) >$(SYNTH_TILE)/synth.log 2>&1 || { tail -20 $(SYNTH_TILE)/synth.log; exit 1; }

synth-tile: $(SYNTH_TILE)/netlist.v

$(SYNTH_TOP)/inputs.sha: FORCE
	$(call stamp,$(RTL) tools/synth.tcl tools/tools.mk constraints/mlse_top.func.sdc,$(LIBS_SS) TILES=$(TILES))

$(SYNTH_TOP)/netlist.v: $(SYNTH_TOP)/inputs.sha
	BLACKBOX=mlse_tile PARAMETERS=TILES=$(TILES) \
	$(SYNTH_RUN) mlse_top constraints/mlse_top.func.sdc $(SYNTH_TOP) $(RTL) >$(SYNTH_TOP)/synth.log 2>&1 || { tail -20 $(SYNTH_TOP)/synth.log; exit 1; }

synth-top: $(SYNTH_TOP)/netlist.v

# TILE LAYOUT
# Each stage reads the checkpoint of the one before and writes its own (.odb
# for the layout tool, .def for OpenROAD and sign-off). A stage's stamp sums
# the stamp of the stage before and its own scripts, so a stage runs again
# exactly when something upstream changed in content.
export PIN_ORDER = $(CURDIR)/flow/pin_order.csv
TILE_ENV = DESIGN=mlse_tile OUT=$(CURDIR)/$(TILE_DIR) NETLIST=$(CURDIR)/$(SYNTH_TILE)/netlist.v \
           SDC_FUNC=$(CURDIR)/constraints/mlse_tile.func.sdc SDC_SHIFT=$(CURDIR)/constraints/mlse_tile.shift.sdc
pnr_stage = cd $(TILE_DIR) && $(TILE_ENV) $(PNR_RUN) -log $(1).log $(CURDIR)/flow/tile/$(1).tcl >$(1).out 2>&1 \
            || { tail -30 $(1).log; exit 1; }

$(TILE_DIR)/1_floorplan.sha: $(SYNTH_TILE)/netlist.v FORCE
	$(call stamp,$< flow/tile/floorplan.tcl flow/tile/scan_swap.tcl flow/pin_order.csv constraints/mlse_tile.func.sdc constraints/mlse_tile.shift.sdc,$(CELL_LEFS) $(LIBS_SS))

$(TILE_DIR)/1_floorplan.odb: $(TILE_DIR)/1_floorplan.sha
	$(call pnr_stage,floorplan)

$(TILE_DIR)/2_place_global.sha: $(TILE_DIR)/1_floorplan.sha FORCE | $(TILE_DIR)/1_floorplan.odb
	$(call stamp,$< flow/tile/place_global.tcl flow/tile/scan_stitch.tcl flow/tile/ci_checks.tcl,)

$(TILE_DIR)/2_place_global.odb: $(TILE_DIR)/2_place_global.sha
	$(call pnr_stage,place_global)

$(TILE_DIR)/3_place_detail.sha: $(TILE_DIR)/2_place_global.sha FORCE | $(TILE_DIR)/2_place_global.odb
	$(call stamp,$< flow/tile/place_detail.tcl,)

$(TILE_DIR)/3_place_detail.odb: $(TILE_DIR)/3_place_detail.sha
	$(call pnr_stage,place_detail)

floorplan-tile: $(TILE_DIR)/1_floorplan.odb
place-tile: $(TILE_DIR)/3_place_detail.odb

timing-tile: $(TILE_DIR)/3_place_detail.odb
	$(call pnr_stage,timing)

picture-tile: $(TILE_DIR)/3_place_detail.odb
	cd $(TILE_DIR) && QT_QPA_PLATFORM=offscreen DEF=3_place_detail.def PICTURE=$(CURDIR)/runs/mlse_tile_placed.png \
	openroad -exit -no_splash $(CURDIR)/flow/tile/picture.tcl >picture.log 2>&1

# CI FLOW
# Synthesis and the tile through global placement. The stage script fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or
# an unconnected supply. Equivalence then proves the netlist it wrote.
ci-flow: $(TILE_DIR)/2_place_global.odb

eqcheck-tile: $(TILE_DIR)/2_place_global.odb
	$(EQUIV_RUN) $(CURDIR)/$(BUILD)/eqcheck/mlse_tile $(CURDIR)/$(TILE_DIR)/2_place_global.v mlse_tile $(RTL)

# CONTINUOUS INTEGRATION
# The flow through global placement and its equivalence proof, then the
# sign-off command's quick groups and its early run on each level (the tile on
# its placement, the top on its netlist). Other include files add their checks
# as further prerequisites of ci.
SIGNOFF = signoff
ci: ci-flow eqcheck-tile synth-top
	$(SIGNOFF) run signoff/mlse_tile.toml --only lock,design,bench
	$(SIGNOFF) run signoff/mlse_top.toml --only lock,design,bench
	$(SIGNOFF) run signoff/mlse_tile.toml --early $(TILE_DIR)/2_place_global.def
	$(SIGNOFF) run signoff/mlse_top.toml --early $(SYNTH_TOP)/netlist.v

clean-tile:
	rm -rf $(TILE_DIR)

FORCE:

.DELETE_ON_ERROR:

-include flow/top/top.mk
-include checks/checks.mk
