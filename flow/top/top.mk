# TOP LAYOUT
TOP_DIR = $(BUILD)/top

# The tile's abstract comes from its own flow. A stand-in made from the
# planned outline and the pin order serves a top floorplan made before that
# (make floorplan-top TOP_TILE_LEF=build/top/stand_in_tile.lef).
TILE_LEF_BUILT = $(TILE_DIR)/mlse_tile.lef
TILE_LEF_STAND_IN = $(TOP_DIR)/stand_in_tile.lef
TOP_TILE_LEF ?= $(TILE_LEF_BUILT)
TOP_NETLIST ?= $(SYNTH_TOP)/netlist.v

# TILE VIEWS
# The top reads the tile's views where they stand. Each stage stamp sums them
# by content, so the top is laid out again exactly when a view changes, and a
# view that appears (the Liberty after the tile's routing) is picked up.
TILE_LIBS = $(foreach corner,SS TT FF,$(TILE_DIR)/mlse_tile_$(corner).lib)
TILE_GDS = $(TILE_DIR)/mlse_tile.gds
tile_views_now = $(wildcard $(TILE_LIBS))

# The routed abstract comes with the tile's final stage.
$(TILE_LEF_BUILT): $(TILE_DIR)/6_final.odb ;

# Until the tile has its Liberty views the top's CI checks cannot pass, and
# placement only warns of them.
TILE_VIEWS_PENDING ?= $(if $(wildcard $(TILE_DIR)/mlse_tile_SS.lib),0,1)

TOP_ENV = TILE_VIEWS_PENDING=$(TILE_VIEWS_PENDING) OUT=$(CURDIR)/$(TOP_DIR) NETLIST=$(CURDIR)/$(TOP_NETLIST) \
          TILE_LEF=$(CURDIR)/$(TOP_TILE_LEF) TILE_LIB_SS=$(CURDIR)/$(TILE_DIR)/mlse_tile_SS.lib \
          TILE_LIB_TT=$(CURDIR)/$(TILE_DIR)/mlse_tile_TT.lib TILE_LIB_FF=$(CURDIR)/$(TILE_DIR)/mlse_tile_FF.lib \
          SDC_FUNC=$(CURDIR)/constraints/mlse_top.func.sdc SDC_SHIFT=$(CURDIR)/constraints/mlse_top.shift.sdc \
          BUMPS=$(CURDIR)/signoff/mlse_top.bumps.toml
TOP_THREADS = 4
top_stage = cd $(TOP_DIR) && $(TOP_ENV) $(PNR) -exit -no_splash -threads $(TOP_THREADS) $(CURDIR)/flow/top/$(1).tcl >$(1).log 2>&1 \
            || { tail -30 $(1).log; exit 1; }

.PHONY: tile-stand-in floorplan-top pdn-top place-top cts-top groute-top route-top eco-top final-top gds-top views-top handoff \
        picture-top picture-top-routed timing-top-flat signoff-top-quick signoff-top top clean-top

$(TILE_LEF_STAND_IN): flow/top/stand_in_lef.tcl flow/pin_order.csv
	@mkdir -p $(@D)
	tclsh flow/top/stand_in_lef.tcl $@

tile-stand-in: $(TILE_LEF_STAND_IN)

# STAGES
# Each stage reads the checkpoint of the one before and writes its own .odb
# and .def. A stage's stamp sums the stamp before, its scripts and its inputs.
$(TOP_DIR)/1_floorplan.sha: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TILE_VIEWS) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_TILE_LEF) flow/top/floorplan.tcl flow/tile/scan_swap.tcl,$(CELL_LEFS) $(LIBS_SS))

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.sha
	$(call top_stage,floorplan)

$(TOP_DIR)/2_pdn.sha: $(TOP_DIR)/1_floorplan.sha FORCE | $(TOP_DIR)/1_floorplan.odb
	$(call stamp,$< flow/top/pdn.tcl,)

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_pdn.sha
	$(call top_stage,pdn)

$(TOP_DIR)/3_place.sha: $(TOP_DIR)/2_pdn.sha FORCE | $(TOP_DIR)/2_pdn.odb
	$(call stamp,$< flow/top/place.tcl flow/top/spares.tcl flow/spares.tcl flow/top/scan_stitch.tcl flow/tile/ci_checks.tcl constraints/mlse_top.func.sdc \
	        constraints/mlse_top.shift.sdc $(tile_views_now),)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.sha
	$(call top_stage,place)

$(TOP_DIR)/4_cts.sha: $(TOP_DIR)/3_place.sha FORCE | $(TOP_DIR)/3_place.odb
	$(call stamp,$< flow/top/cts.tcl,$(LIBS_FF))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.sha
	$(call top_stage,cts)

$(TOP_DIR)/5_route.sha: $(TOP_DIR)/4_cts.sha FORCE | $(TOP_DIR)/4_cts.odb
	$(call stamp,$< flow/top/route.tcl,)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.sha
	$(call top_stage,route)

# Global routing alone, on which a floorplan is judged before detailed routing.
groute-top: $(TOP_DIR)/4_cts.odb
	cd $(TOP_DIR) && GLOBAL_ONLY=1 $(TOP_ENV) $(PNR) -exit -no_splash -threads $(TOP_THREADS) $(CURDIR)/flow/top/route.tcl \
	>groute.log 2>&1 || { tail -30 groute.log; exit 1; }

$(TOP_DIR)/6_eco.sha: $(TOP_DIR)/5_route.sha FORCE | $(TOP_DIR)/5_route.odb
	$(call stamp,$< flow/top/eco.tcl tools/hooks/eco.tcl,)

$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_eco.sha
	$(call top_stage,eco)

# The final stage fills the rows and writes the DEF, netlists and SPEF.
$(TOP_DIR)/final.sha: $(TOP_DIR)/6_eco.sha FORCE | $(TOP_DIR)/6_eco.odb
	$(call stamp,$< flow/top/final.tcl flow/spares.tcl flow/router_check.tcl,)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sha
	$(call top_stage,final)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;

# GDS
# KLayout merges the kit's cell layouts and the tile's GDS into the final DEF.
CELL_GDS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TOP_DIR)/gds.sha: $(TOP_DIR)/final.sha FORCE | $(TOP_DIR)/final.odb
	$(call stamp,$< flow/top/gds.py $(wildcard $(TILE_GDS)),$(CELL_GDS))

$(TOP_DIR)/mlse_top.gds: $(TOP_DIR)/gds.sha
	cd $(TOP_DIR) && DEF=final.def GDS=mlse_top.gds TILE_LEF=$(CURDIR)/$(TOP_TILE_LEF) TILE_GDS=$(CURDIR)/$(TILE_GDS) \
	CELL_GDS="$(CELL_GDS)" $(PYTHON_EXE) $(CURDIR)/flow/top/gds.py >gds.log 2>&1 || { tail -20 gds.log; exit 1; }

# MACRO VIEWS
# The abstract of the routed macro, and one Liberty view a corner, each corner
# in a session of its own by the script that writes the tile's views. The
# stamp sums the final stage, the scripts, the constraints and the tile's
# views by content.
TOP_VIEWS = $(TOP_DIR)/mlse_top.lef $(foreach corner,SS TT FF,$(TOP_DIR)/mlse_top_$(corner).lib)
view_session = $(PNR) -exit -no_splash -threads $(TOP_THREADS)

$(TOP_DIR)/views.sha: $(TOP_DIR)/final.sha $(TOP_DIR)/final.spef FORCE | $(TOP_DIR)/final.odb $(TILE_LIBS)
	$(call stamp,$< $(TOP_DIR)/final.spef flow/views.tcl flow/join_views.py flow/top/views.tcl flow/top/handoff_sdc.tcl \
	        constraints/mlse_top.func.sdc constraints/mlse_top.shift.sdc $(TILE_LIBS),$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(TOP_DIR)/mlse_top.lef: $(TOP_DIR)/views.sha
	cd $(TOP_DIR) && DATABASE=final.odb DESIGN=mlse_top $(view_session) $(CURDIR)/flow/top/views.tcl >abstract.log 2>&1 \
	|| { tail -30 abstract.log; exit 1; }

$(TOP_DIR)/mlse_top_%.lib: $(TOP_DIR)/views.sha
	cd $(TOP_DIR) && LEVEL=top CORNER=$* DESIGN=mlse_top DATABASE=final.odb PARASITICS=final.spef $(TOP_ENV) \
	$(view_session) $(CURDIR)/flow/views.tcl >views_$*.log 2>&1 || { tail -30 views_$*.log; exit 1; }
	cd $(TOP_DIR) && python3 $(CURDIR)/flow/join_views.py mlse_top_$*.derated.lib mlse_top_$*.plain.lib mlse_top_$*.lib

# Each mode's constraints as the chip team gets them, one session a mode.
$(TOP_DIR)/handoff_%.sdc: $(TOP_DIR)/views.sha
	cd $(TOP_DIR) && SDC=$(CURDIR)/constraints/mlse_top.$*.sdc HANDOFF_SDC=handoff_$*.sdc DATABASE=final.odb \
	PARASITICS=final.spef $(TOP_ENV) $(view_session) $(CURDIR)/flow/top/handoff_sdc.tcl >handoff_sdc_$*.log 2>&1 \
	|| { tail -30 handoff_sdc_$*.log; exit 1; }

$(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb flow/extract.tcl flow/via_resistance.tcl
	cd $(TOP_DIR) && DEF=final.def SPEF=final.spef TILE_LEF=$(CURDIR)/$(TILE_DIR)/mlse_tile.lef $(EXTRACT) >extract.log 2>&1 \
	|| { tail -20 extract.log; exit 1; }

views-top: $(TOP_VIEWS)

# HAND-OFF
# What the chip team needs to array the macro, under the names it is handed
# over by, in one folder with a SHA-256 manifest. The tile's own files come
# along, because the macro's netlist and SPEF name the tile as a cell.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_FILES = \
    $(TOP_DIR)/mlse_top.gds:mlse_top.gds \
    $(TOP_DIR)/mlse_top.lef:mlse_top.lef \
    $(foreach corner,SS TT FF,$(TOP_DIR)/mlse_top_$(corner).lib:mlse_top_$(corner).lib) \
    $(TOP_DIR)/final.v:mlse_top.v \
    $(TOP_DIR)/final.spef:mlse_top.spef \
    $(TOP_DIR)/handoff_func.sdc:mlse_top.func.sdc \
    $(TOP_DIR)/handoff_shift.sdc:mlse_top.shift.sdc \
    flow/pin_order.csv:pin_order.csv \
    $(TOP_DIR)/mlse_top.pins.csv:mlse_top.pins.csv \
    $(TILE_DIR)/mlse_tile.gds:mlse_tile.gds \
    $(TILE_DIR)/mlse_tile.lef:mlse_tile.lef \
    $(foreach corner,SS TT FF,$(TILE_DIR)/mlse_tile_$(corner).lib:mlse_tile_$(corner).lib) \
    $(TILE_DIR)/final.v:mlse_tile.v \
    $(TILE_DIR)/mlse_tile.spef:mlse_tile.spef
handoff_source = $(word 1,$(subst :, ,$(1)))
handoff_name = $(word 2,$(subst :, ,$(1)))

# The manifest names the release, the commit, the run and both levels'
# verdicts.
RUN ?= unnamed
RELEASE = 1.5
SIGNOFF_REPORTS = $(BUILD)/signoff/mlse_tile/report.json $(BUILD)/signoff/mlse_top/report.json

$(TOP_DIR)/mlse_top.pins.csv: $(TOP_DIR)/mlse_top.lef flow/top/pin_list.py
	python3 flow/top/pin_list.py $< $@

handoff: $(foreach file,$(HANDOFF_FILES),$(call handoff_source,$(file))) $(SIGNOFF_REPORTS)
	rm -rf $(HANDOFF_DIR).new
	mkdir -p $(HANDOFF_DIR).new
	$(foreach file,$(HANDOFF_FILES),cp $(call handoff_source,$(file)) $(HANDOFF_DIR).new/$(call handoff_name,$(file)) &&) true
	python3 flow/handoff_manifest.py --release $(RELEASE) $(HANDOFF_DIR).new/MANIFEST $(RUN) $(SIGNOFF_REPORTS)
	cd $(HANDOFF_DIR).new && sha256sum MANIFEST $(sort $(foreach file,$(HANDOFF_FILES),$(call handoff_name,$(file)))) >SHA256SUMS
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_DIR).new $(HANDOFF_DIR)
	@echo "hand-off: $(words $(HANDOFF_FILES)) files and MANIFEST in $(HANDOFF_DIR), checksums in SHA256SUMS"

floorplan-top: $(TOP_DIR)/1_floorplan.odb
pdn-top: $(TOP_DIR)/2_pdn.odb
place-top: $(TOP_DIR)/3_place.odb
cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/5_route.odb
eco-top: $(TOP_DIR)/6_eco.odb
final-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/mlse_top.gds
top: gds-top picture-top-routed

# PICTURES
# OpenROAD draws them from the DEF.
picture-top: $(TOP_DIR)/3_place.odb
	cd $(TOP_DIR) && QT_QPA_PLATFORM=offscreen DEF=3_place.def TILE_LEF=$(CURDIR)/$(TOP_TILE_LEF) \
	PICTURE=$(CURDIR)/runs/mlse_top_placed.png openroad -exit -no_splash $(CURDIR)/flow/top/picture.tcl >picture.log 2>&1 \
	|| { tail -20 picture.log; exit 1; }

picture-top-routed: $(TOP_DIR)/final.odb
	cd $(TOP_DIR) && QT_QPA_PLATFORM=offscreen DEF=final.def TILE_LEF=$(CURDIR)/$(TOP_TILE_LEF) ROUTED=1 \
	PICTURE=$(CURDIR)/runs/mlse_top_routed.png openroad -exit -no_splash $(CURDIR)/flow/top/picture.tcl >picture_routed.log 2>&1 \
	|| { tail -20 picture_routed.log; exit 1; }

# FLAT TIMING
# Both levels' netlists and parasitics, every tile copy by read_spef -path,
# with every chain hop reported at FF hold and SS setup.
timing-top-flat: $(TOP_DIR)/final.odb
	cd $(TOP_DIR) && $(TOP_ENV) TILE_NETLIST=$(CURDIR)/$(TILE_DIR)/final.v TILE_SPEF=$(CURDIR)/$(TILE_DIR)/mlse_tile.spef \
	$(PNR) -exit -no_splash -threads $(TOP_THREADS) $(CURDIR)/flow/top/flat_timing.tcl >flat_timing.log 2>&1 \
	|| { tail -30 flat_timing.log; exit 1; }

# TRUNK TRACE
# Arrival at every trunk buffer and tile clock pin, with the trunk nets' wire
# capacitance, on the flat macro as the clock check links it.
TRUNK_CORNER ?= FF
trunk-trace-top: $(CHECK_LIBS) $(FLAT_INPUTS)
	@mkdir -p $(CHECK_DIR)
	$(call flat_env,func,$(TRUNK_CORNER)) OUT_DIR=$(CHECK_DIR) $(CHECK_PNR) flow/top/trunk_trace.tcl \
	    >$(CHECK_DIR)/trunk_$(TRUNK_CORNER).log 2>&1 || { tail -20 $(CHECK_DIR)/trunk_$(TRUNK_CORNER).log; exit 1; }
	grep -v -e "^\[INFO" -e "^wrote " -e "^read " $(CHECK_DIR)/trunk_$(TRUNK_CORNER).log

# Routed length of the trunk nets by layer, and the signal wires beside,
# under and across them, from the final DEF.
trunk-neighbours-top: $(TOP_DIR)/final.odb
	@mkdir -p $(CHECK_DIR)
	$(KIT_ENV) TILE_LEF=$(TILE_DIR)/mlse_tile.lef DEF=$(TOP_DIR)/final.def $(CHECK_PNR) flow/top/trunk_neighbours.tcl \
	    >$(CHECK_DIR)/trunk_neighbours.log 2>&1 || { tail -20 $(CHECK_DIR)/trunk_neighbours.log; exit 1; }
	grep -v -e "^\[INFO" -e "^wrote " -e "^read " $(CHECK_DIR)/trunk_neighbours.log

# SIGN-OFF
# Timing, limits and the tree between layouts, then the whole run once the
# tile's own run has passed.
TOP_SIGNOFF_OUT = $(BUILD)/top_be
signoff-top-quick: $(TOP_DIR)/mlse_top.gds
	$(SIGNOFF) run signoff/mlse_top.toml -j $(TOP_THREADS) --out $(TOP_SIGNOFF_OUT)/signoff_only --only slack,electrical,clocks

signoff-top: $(TOP_DIR)/mlse_top.gds
	$(SIGNOFF) run signoff/mlse_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

clean-top:
	rm -rf $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.sha $(TOP_DIR)/*.log
