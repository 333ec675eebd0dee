# POWER BY LAYOUT STAGE
# STAGE_FROM is a tile build folder, STAGE one of its checkpoints and
# STAGE_TAG the layout's name under build/power/stage/. With STAGE_SIGNOFF, a
# tile sign-off report.json, the stage's total must come within 2% of its
# power figure. STAGE_ACTIVITY (a net table as the harness writes it) and
# STAGE_SPEF stand in for the harness and the extraction, which tells their
# shares of a difference apart.
STAGE ?= 6_final
STAGE_FROM ?= $(TILE_DIR)
STAGE_TAG ?= tile
STAGE_SIGNOFF ?=
STAGE_ACTIVITY ?=
STAGE_SPEF ?=
STAGES ?= 3_place_detail 4_cts 5_2_route_detail 6_final

STAGES_PLACED = 3_place_detail
STAGES_TREE = 4_cts
STAGES_ROUTED = 5_2_route_detail 5_3_eco 6_final

STAGE_DIR = $(BUILD)/power/stage/$(STAGE_TAG)/$(STAGE)
stage_base = $(if $(filter 6_final,$(STAGE)),final,$(STAGE))
STAGE_DEF = $(abspath $(STAGE_FROM)/$(stage_base).def)
STAGE_GIVEN_NETLIST = $(wildcard $(STAGE_FROM)/$(stage_base).v)
STAGE_ROUTED = $(filter $(STAGE),$(STAGES_ROUTED))
STAGE_CLOCK_TREE = $(if $(filter $(STAGE),$(STAGES_TREE) $(STAGES_ROUTED)),1,0)

.PHONY: power-stage power-stages power-stages-against

# INPUTS
# The stamp holds the stage's DEF and netlist by content, so that a new
# layout in the same folder runs every step again.
$(STAGE_DIR)/inputs.sha: FORCE
	@case " $(STAGES_PLACED) $(STAGES_TREE) $(STAGES_ROUTED) " in *" $(STAGE) "*) ;; \
	    *) echo "power-stage: STAGE must be one of $(STAGES_PLACED) $(STAGES_TREE) $(STAGES_ROUTED)"; exit 1;; esac
	$(call need,$(STAGE_DEF),no DEF of stage $(STAGE) in $(STAGE_FROM))
	$(call stamp,$(STAGE_DEF) $(STAGE_GIVEN_NETLIST) flow/power/stage_netlist.tcl flow/power/stage_power.tcl $(STAGE_ACTIVITY) $(STAGE_SPEF),$(STAGE))

# A stage that wrote no netlist gets one from its DEF.
$(STAGE_DIR)/netlist.v: $(STAGE_DIR)/inputs.sha
	if [ -n "$(STAGE_GIVEN_NETLIST)" ]; then cp $(STAGE_GIVEN_NETLIST) $@; else \
	    cd $(@D) && DEF=$(STAGE_DEF) NETLIST=netlist.v $(POWER_TOOL) $(CURDIR)/flow/power/stage_netlist.tcl >netlist.log 2>&1 \
	    || { tail -20 netlist.log; exit 1; }; fi

# ACTIVITY
# The operating points' harness with the stage's netlist, in a folder of the
# stage's own. Its whole workload run must pass the bench.
$(STAGE_DIR)/activity.txt: $(STAGE_DIR)/netlist.v $(CELL_MODEL_DIR)/models.v $(CELL_MODEL_DIR)/physical.v
	rm -rf $(STAGE_DIR)/points
ifneq ($(STAGE_ACTIVITY),)
	cp $(STAGE_ACTIVITY) $@
else
	$(MAKE) --no-print-directory POINTS_DIR=$(STAGE_DIR)/points POINTS_TILE_NETLIST=$(STAGE_DIR)/netlist.v \
	    $(STAGE_DIR)/points/workload/tiles/activity.done
	cp $(STAGE_DIR)/points/workload/tiles/0/activity.txt $@
endif

# PARASITICS
# Routed stages are extracted as the views and the hand-off are. Earlier
# stages are estimated from the placement in the power script itself.
$(STAGE_DIR)/stage.spef: $(STAGE_DIR)/inputs.sha flow/extract.tcl
ifneq ($(STAGE_SPEF),)
	cp $(STAGE_SPEF) $@
else
	cd $(@D) && DEF=$(STAGE_DEF) SPEF=stage.spef $(POWER_TOOL) $(CURDIR)/flow/extract.tcl >extract.log 2>&1 \
	    || { tail -20 extract.log; exit 1; }
endif

# POWER AND TABLES
$(STAGE_DIR)/power/tables.txt: $(STAGE_DIR)/activity.txt $(if $(STAGE_ROUTED),$(STAGE_DIR)/stage.spef) flow/power/tile_tables.py
	@mkdir -p $(@D)
	cd $(@D) && LIBS="$(POINTS_LIBS)" DEF=$(STAGE_DEF) SDC=$(CURDIR)/constraints/mlse_tile.func.sdc \
	    $(if $(STAGE_ROUTED),SPEF=../stage.spef) CLOCK_TREE=$(STAGE_CLOCK_TREE) ACTIVITY=../activity.txt OUT=. \
	    $(POWER_TOOL) $(CURDIR)/flow/power/stage_power.tcl >power.log 2>&1 || { tail -20 power.log; exit 1; }
	@grep -q "^ANNOTATED .* nets_without_activity 0$$" $(@D)/power.log || { grep ^ANNOTATED $(@D)/power.log; exit 1; }
	python3 flow/power/tile_tables.py $(@D) - >$@.new; status=$$?; cat $@.new; \
	    test $$status -eq 0 && mv $@.new $@

power-stage: $(STAGE_DIR)/power/tables.txt
ifneq ($(STAGE_SIGNOFF),)
	python3 flow/power/tile_tables.py $(STAGE_DIR)/power $(STAGE_SIGNOFF) >$(STAGE_DIR)/power/signoff.txt; status=$$?; \
	    grep -E '^(TOTAL|SIGNOFF|CLASS|FAIL)' $(STAGE_DIR)/power/signoff.txt; exit $$status
endif

# Every stage of one layout in turn, and a table of them side by side.
power-stages:
	@for stage in $(STAGES); do $(MAKE) --no-print-directory power-stage STAGE=$$stage || exit 1; done
	python3 flow/power/stage_table.py $(foreach stage,$(STAGES),$(stage)=$(BUILD)/power/stage/$(STAGE_TAG)/$(stage)/power) \
	    >$(BUILD)/power/stage/$(STAGE_TAG)/stages.txt
	cat $(BUILD)/power/stage/$(STAGE_TAG)/stages.txt

# One layout against another at every stage, with the difference, as a
# measure is read against the baseline.
STAGE_BASE ?= baseline
STAGE_AGAINST = $(BUILD)/power/stage/$(STAGE_TAG)/against_$(STAGE_BASE).txt

power-stages-against:
	@for stage in $(STAGES); do \
	    echo "== $$stage: $(STAGE_TAG) against $(STAGE_BASE)"; \
	    python3 flow/power/stage_table.py --difference $(STAGE_BASE)=$(BUILD)/power/stage/$(STAGE_BASE)/$$stage/power \
	        $(STAGE_TAG)=$(BUILD)/power/stage/$(STAGE_TAG)/$$stage/power || exit 1; \
	done >$(STAGE_AGAINST); status=$$?; cat $(STAGE_AGAINST); exit $$status
