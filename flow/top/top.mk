# TOP LAYOUT
TOP_DIR = $(BUILD)/top

# The tile's abstract comes from its floorplan stage. A stand-in made from the
# planned outline and the pin order serves a top floorplan made before that
# (make floorplan-top TOP_TILE_LEF=build/top/stand_in_tile.lef).
TILE_LEF_BUILT = $(TILE_DIR)/mlse_tile.lef
TILE_LEF_STAND_IN = $(TOP_DIR)/stand_in_tile.lef
TOP_TILE_LEF ?= $(TILE_LEF_BUILT)
TOP_NETLIST ?= $(SYNTH_TOP)/netlist.v

$(TILE_LEF_BUILT): $(TILE_DIR)/1_floorplan.odb ;

# Until the tile has its Liberty views the top's CI checks cannot pass, and
# placement only warns of them.
TILE_VIEWS_PENDING ?= $(if $(wildcard $(TILE_DIR)/mlse_tile_SS.lib),0,1)

TOP_ENV = TILE_VIEWS_PENDING=$(TILE_VIEWS_PENDING) OUT=$(CURDIR)/$(TOP_DIR) NETLIST=$(CURDIR)/$(TOP_NETLIST) TILE_LEF=$(CURDIR)/$(TOP_TILE_LEF) \
          TILE_LIB_SS=$(CURDIR)/$(TILE_DIR)/mlse_tile_SS.lib \
          SDC_FUNC=$(CURDIR)/constraints/mlse_top.func.sdc SDC_SHIFT=$(CURDIR)/constraints/mlse_top.shift.sdc BUMPS=$(CURDIR)/signoff/mlse_top.bumps.toml
top_stage = cd $(TOP_DIR) && $(TOP_ENV) $(PNR_RUN) $(CURDIR)/flow/top/$(1).tcl >$(1).log 2>&1 \
            || { tail -30 $(1).log; exit 1; }

.PHONY: tile-stand-in floorplan-top pdn-top place-top picture-top clean-top

$(TILE_LEF_STAND_IN): flow/top/stand_in_lef.tcl flow/pin_order.csv
	@mkdir -p $(@D)
	tclsh flow/top/stand_in_lef.tcl $@

tile-stand-in: $(TILE_LEF_STAND_IN)

$(TOP_DIR)/1_floorplan.odb: THREADS = 4
$(TOP_DIR)/1_floorplan.odb: flow/top/floorplan.tcl flow/tile/scan_swap.tcl $(TOP_NETLIST) $(TOP_TILE_LEF)
	@mkdir -p $(@D)
	$(call top_stage,floorplan)

$(TOP_DIR)/2_pdn.odb: THREADS = 4
$(TOP_DIR)/2_pdn.odb: flow/top/pdn.tcl $(TOP_DIR)/1_floorplan.odb
	$(call top_stage,pdn)

$(TOP_DIR)/3_place.odb: THREADS = 4
$(TOP_DIR)/3_place.odb: flow/top/place.tcl flow/top/scan_stitch.tcl flow/tile/ci_checks.tcl $(TOP_DIR)/2_pdn.odb \
                        constraints/mlse_top.func.sdc constraints/mlse_top.shift.sdc
	$(call top_stage,place)

floorplan-top: $(TOP_DIR)/1_floorplan.odb
pdn-top: $(TOP_DIR)/2_pdn.odb
place-top: $(TOP_DIR)/3_place.odb

# The picture is drawn by OpenROAD from the placed DEF.
picture-top: $(TOP_DIR)/3_place.odb
	cd $(TOP_DIR) && QT_QPA_PLATFORM=offscreen DEF=3_place.def TILE_LEF=$(CURDIR)/$(TOP_TILE_LEF) \
	PICTURE=$(CURDIR)/runs/mlse_top_placed.png openroad -exit -no_splash $(CURDIR)/flow/top/picture.tcl >picture.log 2>&1 \
	|| { tail -20 picture.log; exit 1; }

clean-top:
	rm -rf $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.log
