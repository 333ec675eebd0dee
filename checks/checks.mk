# PROJECT CHECKS
CHECK_DIR = $(BUILD)/checks
CHECK_OPENROAD = openroad -exit -no_splash -threads 1
KIT_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)"

TILE_FLOORPLAN_DEF ?= $(TILE_DIR)/1_floorplan.def
TILE_PLACED_DEF ?= $(TILE_DIR)/2_place_global.def
TOP_FLOORPLAN_DEF ?= $(TOP_DIR)/1_floorplan.def
TOP_PLACED_DEF ?= $(TOP_DIR)/3_place.def
TILE_FLOW_SCRIPTS = $(wildcard flow/tile/*.tcl)
TOP_FLOW_SCRIPTS = $(wildcard flow/top/*.tcl)

# Each check writes its log and passes only on its own pass line, so a crash
# or a missing input fails it.
define run_check
	@mkdir -p $(CHECK_DIR)
	$(2) >$(CHECK_DIR)/$(1).log 2>&1 || { grep -v '^\[INFO' $(CHECK_DIR)/$(1).log | tail -20; exit 1; }
	@grep -q '$(3)' $(CHECK_DIR)/$(1).log || { tail -20 $(CHECK_DIR)/$(1).log; echo "$(1): no '$(3)' line"; exit 1; }
	@grep -v '^\[INFO' $(CHECK_DIR)/$(1).log | tail -4
endef

# A self-test passes only where the check fails with its own verdict line.
define expect_failure
	@mkdir -p $(CHECK_DIR)
	@if $(2) >$(CHECK_DIR)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(CHECK_DIR)/$(1).log || { tail -20 $(CHECK_DIR)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@echo "$(1): fails as it should"; grep -v '^\[INFO' $(CHECK_DIR)/$(1).log | grep -m 3 -v '^$$'
endef

.PHONY: checks check-pins check-floorplan check-floorplan-tile check-floorplan-top check-reset-x check-selftest

checks: check-pins check-floorplan check-reset-x

# CI runs every check and the self-test on the layouts that it builds.
ci: checks check-selftest

# PIN MATCH
# The tile's own abstract and the placed macro; a stand-in abstract is not
# accepted here.
check-pins: $(TOP_DIR)/3_place.odb
	$(call run_check,pins,$(KIT_ENV) TILE_LEF=$(TILE_LEF_BUILT) TOP_DEF=$(TOP_PLACED_DEF) \
	$(CHECK_OPENROAD) checks/pin_match.tcl,PIN MATCH PASS)

# FLOORPLAN AND SCAN TARGETS
check-floorplan-tile: $(TILE_DIR)/2_place_global.odb
	$(call run_check,floorplan_tile_floorplan,$(KIT_ENV) LEVEL=tile STAGE=floorplan DEF=$(TILE_FLOORPLAN_DEF) \
	FLOW_SCRIPTS="$(TILE_FLOW_SCRIPTS)" $(CHECK_OPENROAD) checks/floorplan.tcl,FLOORPLAN PASS)
	$(call run_check,floorplan_tile_placed,$(KIT_ENV) LEVEL=tile STAGE=placed DEF=$(TILE_PLACED_DEF) \
	FLOW_SCRIPTS="$(TILE_FLOW_SCRIPTS)" $(CHECK_OPENROAD) checks/floorplan.tcl,FLOORPLAN PASS)

check-floorplan-top: $(TOP_DIR)/3_place.odb
	$(call run_check,floorplan_top_placed,$(KIT_ENV) LEVEL=top STAGE=placed DEF=$(TOP_PLACED_DEF) \
	TILE_LEF=$(TOP_TILE_LEF) FLOW_SCRIPTS="$(TOP_FLOW_SCRIPTS)" $(CHECK_OPENROAD) checks/floorplan.tcl,FLOORPLAN PASS)

check-floorplan: check-floorplan-tile check-floorplan-top

# RESET IN FOUR STATES
check-reset-x:
	$(call run_check,reset_x,$(SIM_RUN) $(addprefix $(CURDIR)/,$(RTL)) $(CURDIR)/checks/icg_model.v $(CURDIR)/checks/reset_x_tb.sv,RESET X PASS)

# SELF-TEST ON BAD INPUTS
check-selftest:
	$(call expect_failure,selftest_pins_tile,$(KIT_ENV) TILE_LEF=tests/cases/pins_tile_offset_mismatch.lef \
	$(CHECK_OPENROAD) checks/pin_match.tcl,PIN MATCH FAIL)
	$(call expect_failure,selftest_pins_top,$(KIT_ENV) TILE_LEF=tests/cases/pins_mini_tile.lef \
	TOP_DEF=tests/cases/pins_top_offset_mismatch.def $(CHECK_OPENROAD) checks/pin_match.tcl,PIN MATCH FAIL)
	$(call expect_failure,selftest_floorplan_tile,$(KIT_ENV) LEVEL=tile STAGE=placed DEF=tests/cases/floorplan_tile_bad.def \
	FLOW_SCRIPTS=tests/cases/floorplan_bad_settings.tcl $(CHECK_OPENROAD) checks/floorplan.tcl,FLOORPLAN FAIL)
	$(call expect_failure,selftest_floorplan_top,$(KIT_ENV) LEVEL=top STAGE=placed DEF=tests/cases/floorplan_top_bad.def \
	TILE_LEF=tests/cases/pins_mini_tile.lef FLOW_SCRIPTS=flow/top/place.tcl $(CHECK_OPENROAD) checks/floorplan.tcl,FLOORPLAN FAIL)
	$(call expect_failure,selftest_reset_x,$(SIM_RUN) $(CURDIR)/tests/cases/reset_x_unreset_valid.v \
	$(CURDIR)/checks/reset_x_tb.sv,RESET X FAIL)
	@echo "SELFTEST PASS"
