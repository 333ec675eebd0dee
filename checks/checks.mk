# PROJECT CHECKS
CHECK_DIR ?= $(BUILD)/checks
CHECK_OPENROAD = openroad -exit -no_splash -threads 1
CHECK_PNR = $(PNR) -exit -no_splash -threads 4
SIM_THREADS = 4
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
	@echo "$(1): fails as it should"; grep -m 3 -E 'fault|mismatch|ERROR|chain [0-9]+: [a-z]|$(3)' $(CHECK_DIR)/$(1).log
endef

.PHONY: checks checks-routed check-pins check-floorplan check-floorplan-tile check-floorplan-top check-reset-x \
        check-scan-shift check-utilization check-slvt check-spares check-spares-tile check-spares-top check-spares-top-eco eco-table-copy \
        check-flat-timing \
        check-clock check-liberty check-selftest

checks: check-pins check-floorplan check-reset-x check-scan-shift check-utilization check-slvt check-spares

# Flat timing, the clock tree and the views need the routed levels.
checks-routed: checks check-flat-timing check-clock check-liberty

# CI runs the checks that need no routed layout on the layouts that it
# builds (CHECK_STAGE = placed): the scan chains and the SLVT share at placement.
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),placed)
SCAN_TILE_NETLIST = $(TILE_DIR)/2_place_global.v
SCAN_TOP_NETLIST = $(TOP_DIR)/3_place.v
SLVT_TILE_DEF = $(TILE_PLACED_DEF)
SLVT_TOP_DEF = $(TOP_PLACED_DEF)
LAYOUT_INPUTS = $(TILE_DIR)/2_place_global.odb $(TOP_DIR)/3_place.odb
endif

# ROUTED RESULTS
# The final netlists come from the flow, and the flat checks read them with
# the parasitics that sign-off extracted at each corner (FLAT_SOURCE =
# signoff) or with the flow's own (FLAT_SOURCE = flow). FLAT_SOURCE = placed
# estimates parasitics on the placed levels with ideal clocks, which serves to
# try the checks out and is never a sign-off result. A missing file fails.
# FLAT_TILE_RUN and FLAT_TOP_RUN name other report folders than the levels'
# own, such as a copy of an earlier release's runs.
SIGNOFF_DIR = $(BUILD)/signoff
FLAT_TILE_RUN ?= $(SIGNOFF_DIR)/mlse_tile
FLAT_TOP_RUN ?= $(SIGNOFF_DIR)/mlse_top
TILE_FINAL_DEF ?= $(TILE_DIR)/final.def
TOP_FINAL_DEF ?= $(TOP_DIR)/final.def
FLAT_SOURCE ?= signoff
FLAT_CLOCKS = propagated
PLACED_DIR = $(CHECK_DIR)/placed
ifeq ($(FLAT_SOURCE),placed)
FLAT_TILE_NETLIST = $(PLACED_DIR)/mlse_tile.v
FLAT_TOP_NETLIST = $(PLACED_DIR)/mlse_top.v
flat_spef = $(PLACED_DIR)/mlse_$(1).spef
FLAT_INPUTS = $(PLACED_DIR)/mlse_tile.spef $(PLACED_DIR)/mlse_top.spef
FLAT_CLOCKS = ideal
else ifeq ($(FLAT_SOURCE),flow)
FLAT_TILE_NETLIST = $(TILE_DIR)/final.v
FLAT_TOP_NETLIST = $(TOP_DIR)/final.v
FLOW_TILE_SPEF = $(TILE_DIR)/mlse_tile.spef
FLOW_TOP_SPEF = $(TOP_DIR)/final.spef
flat_spef = $(if $(filter tile,$(1)),$(FLOW_TILE_SPEF),$(FLOW_TOP_SPEF))
else
FLAT_TILE_NETLIST = $(FLAT_TILE_RUN)/layout/final.v
FLAT_TOP_NETLIST = $(FLAT_TOP_RUN)/layout/final.v
flat_spef = $(if $(filter tile,$(1)),$(FLAT_TILE_RUN),$(FLAT_TOP_RUN))/parasitics/$(2).spef
endif
TILE_VIEW = $(TILE_DIR)/mlse_tile_$(1).lib

$(PLACED_DIR)/mlse_tile.spef: $(TILE_DIR)/3_place_detail.odb
	@mkdir -p $(@D)
	$(KIT_ENV) LIBS="$(LIBS_SS)" DEF=$(TILE_DIR)/3_place_detail.def OUT=$(basename $@) \
	$(CHECK_PNR) checks/placed_parasitics.tcl >$(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

$(PLACED_DIR)/mlse_top.spef: $(TOP_DIR)/3_place.odb
	@mkdir -p $(@D)
	$(KIT_ENV) LIBS="$(LIBS_SS)" TILE_LEF=$(TOP_TILE_LEF) DEF=$(TOP_PLACED_DEF) OUT=$(basename $@) \
	$(CHECK_PNR) checks/placed_parasitics.tcl >$(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

# TIMING LIBRARIES
# The kit's clock gate carries its clock arc only under a condition on ENA
# and SE, so a gate whose enable is held passes no edge and its registers go
# untimed. The checks read copies of the sequential libraries without it.
CHECK_LIB_DIR = $(CHECK_DIR)/lib
corner_libs = $(foreach lib,$(LIBS_$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(CHECK_LIB_DIR)/$(notdir $(lib)),$(lib)))
CHECK_LIBS = $(foreach corner,SS TT FF,$(call corner_libs,$(corner)))

$(CHECK_LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< >$@

# PIN MATCH
# The tile's own abstract and the placed macro; a stand-in abstract is not
# accepted here.
PINS_TILE_LEF ?= $(TILE_LEF_BUILT)

check-pins: $(TOP_DIR)/3_place.odb
	$(call run_check,pins,$(KIT_ENV) TILE_LEF=$(PINS_TILE_LEF) TOP_DEF=$(TOP_PLACED_DEF) \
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

# A check's layout inputs are built first where the CI run names them.
.SECONDEXPANSION:

# SCAN SHIFT
# Every chain of the tile, then every chain of the macro with each tile as its
# netlist, shifted at 100 MHz through the kit's cell models.
SCAN_TILE_NETLIST ?= $(TILE_DIR)/final.v
SCAN_TOP_NETLIST ?= $(TOP_DIR)/final.v
CELL_MODEL_DIR = $(CHECK_DIR)/cells
CELL_MODELS = $(CURDIR)/$(CELL_MODEL_DIR)/models.v $(CURDIR)/$(CELL_MODEL_DIR)/physical.v $(CURDIR)/checks/icg_model.v
SCAN_ENV = SIM_RUN="$(SIM_RUN)" CELL_MODELS="$(CELL_MODELS)"

$(CELL_MODEL_DIR)/models.v: $(LIBS_SS)
	@mkdir -p $(@D)
	$(call CELL_MODELS_RUN,$(LIBS_SS),$@) >$(@D)/models.log 2>&1 || { cat $(@D)/models.log; exit 1; }

# Tap, fill and decap cells have neither function nor pins.
$(CELL_MODEL_DIR)/physical.v: $(CELL_LEFS)
	@mkdir -p $(@D)
	awk '/^MACRO (TAPCELL|FILLER|DECAP)/ {print "module " $$2 " ();\nendmodule"}' $(CELL_LEFS) >$@

check-scan-shift: $(CELL_MODEL_DIR)/models.v $(CELL_MODEL_DIR)/physical.v $$(LAYOUT_INPUTS)
	$(call run_check,scan_shift_tile,$(SCAN_ENV) checks/scan_shift.sh $(SCAN_TILE_NETLIST),SCAN SHIFT PASS)
	$(call run_check,scan_shift_macro,$(SCAN_ENV) checks/scan_shift.sh $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST),SCAN SHIFT PASS)

# TILE UTILIZATION AND OUTLINE
# The functional cells are judged on the floorplan as it starts, and the
# spares on the database that the spare stage writes after global placement.
TILE_SPARES_DEF ?= $(TILE_DIR)/1_spares.def

check-utilization: $$(LAYOUT_INPUTS)
	$(call run_check,utilization,$(KIT_ENV) DEF=$(TILE_FLOORPLAN_DEF) SPARES_DEF=$(TILE_SPARES_DEF) \
	$(CHECK_OPENROAD) checks/utilization.tcl,UTILIZATION PASS)

# SLVT SHARE
SLVT_TILE_DEF ?= $(TILE_FINAL_DEF)
SLVT_TOP_DEF ?= $(TOP_FINAL_DEF)

check-slvt: $$(LAYOUT_INPUTS)
	$(call run_check,slvt,tclsh checks/slvt_share.tcl $(SLVT_TILE_DEF) $(SLVT_TOP_DEF),SLVT PASS)

# SPARE CELLS
# Each level's database against the spare stage's record of that build. The
# database, unlike its DEF, carries dont_touch and tells FIRM from LOCKED. The
# tile's spare area is judged against the functional cells of its floorplan.
# On a routed level the groups' reach to the free clock's root leaves is
# timed at SS with sign-off's parasitics.
TILE_SPARES_RECORD ?= $(TILE_DIR)/spares.tsv
TOP_SPARES_RECORD ?= $(TOP_DIR)/spares.tsv
SPARES_TILE_DB ?= $(TILE_DIR)/6_final.odb
SPARES_TOP_DB ?= $(TOP_DIR)/final.odb
SPARES_TILE_SPEF ?= $(call flat_spef,tile,SS)
SPARES_TOP_SPEF ?= $(call flat_spef,top,SS)
SPARES_TOP_TABLE ?=
ifeq ($(CHECK_STAGE),placed)
SPARES_TILE_DB = $(TILE_DIR)/2_place_global.odb
SPARES_TOP_DB = $(TOP_DIR)/3_place.odb
SPARES_TILE_SPEF =
SPARES_TOP_SPEF =
endif
SPARES_ENV = LIBS="$(call corner_libs,SS)"

check-spares: check-spares-tile check-spares-top

check-spares-tile: $(call corner_libs,SS) $$(LAYOUT_INPUTS)
	$(call run_check,spares_tile,$(SPARES_ENV) LEVEL=tile DB=$(SPARES_TILE_DB) RECORD=$(TILE_SPARES_RECORD) \
	AREA_DEF=$(TILE_FLOORPLAN_DEF) SPEF=$(SPARES_TILE_SPEF) $(CHECK_PNR) checks/spares.tcl,SPARES PASS)

check-spares-top: $(call corner_libs,SS) $$(LAYOUT_INPUTS)
	$(call run_check,spares_top,$(SPARES_ENV) LEVEL=top DB=$(SPARES_TOP_DB) RECORD=$(TOP_SPARES_RECORD) \
	$(if $(SPARES_TOP_TABLE),TABLE=$(SPARES_TOP_TABLE)) SPEF=$(SPARES_TOP_SPEF) $(CHECK_PNR) checks/spares.tcl,SPARES PASS)

# SPARES AFTER A METAL-ONLY CHANGE
# The ECO'd macro against the record of the 1.5 macro that it starts from
# and the change's table. A DEF of it is read with the tile's abstract
# where SPARES_ECO_DEF is given. The clock tree is the 1.5 macro's, so the
# root leaves' latency is reported here without parasitics.
TOP_ECO_DIR ?= $(BUILD)/top_eco
SPARES_ECO_DB ?= $(TOP_ECO_DIR)/final.odb
SPARES_ECO_DEF ?=
SPARES_ECO_TILE_LEF ?= $(TOP_TILE_LEF)
SPARES_ECO_RECORD ?= $(TOP_SPARES_RECORD)
SPARES_ECO_TABLE ?= eco/overrun_clear.tsv
spares_eco_layout = $(if $(SPARES_ECO_DEF),$(KIT_ENV) TILE_LEF=$(SPARES_ECO_TILE_LEF) DEF=$(SPARES_ECO_DEF),DB=$(SPARES_ECO_DB))

check-spares-top-eco: $(call corner_libs,SS)
	$(call run_check,spares_top_eco,$(SPARES_ENV) LEVEL=top $(spares_eco_layout) RECORD=$(SPARES_ECO_RECORD) \
	TABLE=$(SPARES_ECO_TABLE) $(CHECK_PNR) checks/spares.tcl,SPARES PASS)

# The table's connections made, unrouted, on a copy of the routed 1.5 macro,
# so that the check and the macro's proof can be tried before the ECO stage
# has run (SPARES_ECO_DB and TOP_ECO_DIR then name the copy).
ECO_COPY_BASE ?= $(TOP_DIR)/final.odb
ECO_COPY_DIR = $(BUILD)/eco_table_copy

eco-table-copy:
	@mkdir -p $(ECO_COPY_DIR)
	DB=$(ECO_COPY_BASE) TABLE=$(SPARES_ECO_TABLE) OUT_DB=$(ECO_COPY_DIR)/final.odb OUT_DEF=$(ECO_COPY_DIR)/final.def \
	OUT_VERILOG=$(ECO_COPY_DIR)/final.v $(CHECK_PNR) tests/cases/eco_table_copy.tcl >$(ECO_COPY_DIR)/copy.log 2>&1 \
	|| { tail -20 $(ECO_COPY_DIR)/copy.log; exit 1; }
	@tail -1 $(ECO_COPY_DIR)/copy.log

# FLAT TIMING
# Setup and hold of every chain hop and port at the slow and the fast corner,
# in both modes.
flat_env = MODE=$(1) CORNER=$(2) CLOCKS=$(FLAT_CLOCKS) LIBS="$(call corner_libs,$(2))" \
           TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
           TILE_SPEF=$(call flat_spef,tile,$(2)) TOP_SPEF=$(call flat_spef,top,$(2)) SDC=constraints/mlse_top.$(1).sdc
flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

check-flat-timing: check-flat-timing-func-SS check-flat-timing-func-FF check-flat-timing-shift-SS check-flat-timing-shift-FF

check-flat-timing-%: $(CHECK_LIBS) $(FLAT_INPUTS)
	$(call run_check,flat_timing_$*,$(call flat_env,$(call flat_mode,$*),$(call flat_corner,$*)) \
	$(CHECK_PNR) checks/flat_timing.tcl,FLAT TIMING PASS)

# CLOCK INSERTION AND SKEW
check-clock: check-clock-SS check-clock-TT check-clock-FF

check-clock-%: $(CHECK_LIBS) $(FLAT_INPUTS)
	$(call run_check,clock_$*,$(call flat_env,func,$*) $(CHECK_PNR) checks/clock_insertion.tcl,CLOCK PASS)

# LIBERTY AGREEMENT
# The flat macro's slack at every tile boundary pin and macro port is written
# to a table, then the top with the tile's view and the macro's own view are
# held to it, in each mode at each corner.
TOP_VIEW = $(TOP_DIR)/mlse_top_$(1).lib
liberty_env = TABLE=$(CHECK_DIR)/liberty_flat_$(1)-$(2).tsv $(call flat_env,$(1),$(2))

check-liberty: $(foreach mode,func shift,$(foreach corner,SS TT FF,check-liberty-$(mode)-$(corner)))

check-liberty-%: $(CHECK_LIBS) $(FLAT_INPUTS)
	$(call run_check,liberty_flat_$*,ROLE=flat $(call liberty_env,$(call flat_mode,$*),$(call flat_corner,$*)) \
	$(CHECK_PNR) checks/liberty_agreement.tcl,LIBERTY FLAT TABLE WRITTEN)
	$(call run_check,liberty_tile_$*,ROLE=tile VIEW=$(call TILE_VIEW,$(call flat_corner,$*)) \
	$(call liberty_env,$(call flat_mode,$*),$(call flat_corner,$*)) \
	$(CHECK_PNR) checks/liberty_agreement.tcl,LIBERTY PASS)
	$(call run_check,liberty_macro_$*,ROLE=macro VIEW=$(call TOP_VIEW,$(call flat_corner,$*)) \
	$(call liberty_env,$(call flat_mode,$*),$(call flat_corner,$*)) \
	$(CHECK_PNR) checks/liberty_agreement.tcl,LIBERTY PASS)

# SELF-TEST ON BAD INPUTS
# The flat checks see a small macro of twelve tiles, each with one register a
# chain. Its good parasitics and the flat table made from them serve the Liberty
# case, and one heavy net each makes a slow hop and a late tile clock.
MINI_ENV = TILE_NETLIST=tests/cases/flat_mini_tile.v TOP_NETLIST=tests/cases/flat_mini_top.v \
           TILE_SPEF=tests/cases/flat_mini_tile.spef SDC=constraints/mlse_top.func.sdc MODE=func

# The spare cases run with an area base beside them, but for the area case,
# whose few functional cells make the spares' share too large.
COMMA = ,
SPARES_SELFTEST_ENV = $(KIT_ENV) LEVEL=tile AREA_DEF=tests/cases/spares_tile_area.def

# A copy of the RTL whose tiles take reset only while both distribution
# registers are low, so that it needs two low cycles at the pin.
RESET_TWO_CYCLES_DIR = $(CHECK_DIR)/reset_two_cycles
RESET_TWO_CYCLES_PATCH = tests/cases/reset_x_two_cycles.patch
RESET_TWO_CYCLES_RTL = $(patsubst rtl/%,$(CURDIR)/$(RESET_TWO_CYCLES_DIR)/rtl/%,$(RTL))

$(RESET_TWO_CYCLES_DIR)/applied: $(RTL) $(RESET_TWO_CYCLES_PATCH)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -d $(@D) -p1 --no-backup-if-mismatch -s <$(RESET_TWO_CYCLES_PATCH)
	touch $@

check-selftest: $(CHECK_LIBS) $(CELL_MODEL_DIR)/models.v $(CELL_MODEL_DIR)/physical.v $(RESET_TWO_CYCLES_DIR)/applied
	$(call expect_failure,selftest_pins_tile,$(KIT_ENV) TILE_LEF=tests/cases/pins_tile_offset_mismatch.lef \
	$(CHECK_OPENROAD) checks/pin_match.tcl,PIN MATCH FAIL)
	$(call expect_failure,selftest_pins_top,$(KIT_ENV) TILE_LEF=tests/cases/pins_mini_tile.lef \
	TOP_DEF=tests/cases/pins_top_offset_mismatch.def $(CHECK_OPENROAD) checks/pin_match.tcl,PIN MATCH FAIL)
	$(call expect_failure,selftest_floorplan_tile,$(KIT_ENV) LEVEL=tile STAGE=placed DEF=tests/cases/floorplan_tile_bad.def \
	FLOW_SCRIPTS=tests/cases/floorplan_bad_settings.tcl $(CHECK_OPENROAD) checks/floorplan.tcl,FLOORPLAN FAIL)
	$(call expect_failure,selftest_floorplan_top,$(KIT_ENV) LEVEL=top STAGE=placed DEF=tests/cases/floorplan_top_bad.def \
	TILE_LEF=tests/cases/pins_mini_tile.lef FLOW_SCRIPTS=flow/top/place.tcl $(CHECK_OPENROAD) checks/floorplan.tcl,FLOORPLAN FAIL)
	$(call expect_failure,selftest_floorplan_grid,$(KIT_ENV) LEVEL=top STAGE=placed DEF=tests/cases/floorplan_top_grid_bad.def \
	TILE_LEF=tests/cases/pins_mini_tile.lef FLOW_SCRIPTS=flow/top/place.tcl $(CHECK_OPENROAD) checks/floorplan.tcl,has its corner off the grid)
	$(call expect_failure,selftest_floorplan_pitch,$(KIT_ENV) LEVEL=top STAGE=placed DEF=tests/cases/floorplan_top_grid_bad.def \
	TILE_LEF=tests/cases/pins_mini_tile.lef FLOW_SCRIPTS=flow/top/place.tcl $(CHECK_OPENROAD) checks/floorplan.tcl,tile pitch varies)
	$(call expect_failure,selftest_floorplan_margin,$(KIT_ENV) LEVEL=top STAGE=placed DEF=tests/cases/floorplan_top_grid_bad.def \
	TILE_LEF=tests/cases/pins_mini_tile.lef FLOW_SCRIPTS=flow/top/place.tcl $(CHECK_OPENROAD) checks/floorplan.tcl,east margin of 4.000 um is under)
	$(call expect_failure,selftest_router_markers,tclsh tests/cases/router_check_run.tcl tests/cases/router_check_markers.rpt,router check: 2 markers)
	$(call expect_failure,selftest_router_unread,tclsh tests/cases/router_check_run.tcl tests/cases/router_check_unread.rpt,unread line)
	$(call expect_failure,selftest_router_missing,tclsh tests/cases/router_check_run.tcl $(CHECK_DIR)/router_check_none.rpt,was not written)
	$(call expect_failure,selftest_reset_x,$(SIM_RUN) $(CURDIR)/tests/cases/reset_x_unreset_valid.v \
	$(CURDIR)/checks/reset_x_tb.sv,RESET X FAIL)
	$(call expect_failure,selftest_reset_x_two_cycles,$(SIM_RUN) $(RESET_TWO_CYCLES_RTL) $(CURDIR)/checks/icg_model.v \
	$(CURDIR)/checks/reset_x_tb.sv,RESET X FAIL)
	$(call expect_failure,selftest_scan_broken,$(SCAN_ENV) checks/scan_shift.sh tests/cases/scan_tile_broken_chain.v,SCAN SHIFT FAIL)
	$(call expect_failure,selftest_scan_inverted,$(SCAN_ENV) checks/scan_shift.sh tests/cases/scan_tile_inverted_chain.v,SCAN SHIFT FAIL)
	$(call expect_failure,selftest_scan_spare,$(SCAN_ENV) checks/scan_shift.sh \
	tests/cases/scan_tile_spare_chain.v,chains hold 13 flops and the netlist 12$(COMMA) besides 2 spare flops)
	$(call expect_failure,selftest_floorplan_spare,$(KIT_ENV) LEVEL=tile STAGE=placed DEF=tests/cases/floorplan_tile_spare_chain.def \
	FLOW_SCRIPTS="$(TILE_FLOW_SCRIPTS)" $(CHECK_OPENROAD) checks/floorplan.tcl,chain 0 passes spare flop spare_g01_flop)
	$(call expect_failure,selftest_utilization,$(KIT_ENV) DEF=tests/cases/floorplan_tile_bad.def \
	$(CHECK_OPENROAD) checks/utilization.tcl,UTILIZATION FAIL)
	$(call expect_failure,selftest_utilization_spares,$(KIT_ENV) DEF=tests/cases/utilization_tile_spares.def \
	$(CHECK_OPENROAD) checks/utilization.tcl,with the spares is not within 2 points)
	$(call expect_failure,selftest_slvt,tclsh checks/slvt_share.tcl tests/cases/slvt_tile_over.def tests/cases/slvt_top_row.def,SLVT FAIL)
	$(call expect_failure,selftest_slvt_spares,tclsh checks/slvt_share.tcl tests/cases/slvt_tile_spares.def \
	tests/cases/slvt_top_row.def,spares not counted: 14 a tile)
	$(call run_check,selftest_spares_good,$(SPARES_SELFTEST_ENV) DEF=tests/cases/spares_tile_good.def \
	RECORD=tests/cases/spares_tile_good.tsv $(CHECK_OPENROAD) checks/spares.tcl,SPARES PASS)
	$(call expect_failure,selftest_spares_area,$(KIT_ENV) LEVEL=tile DEF=tests/cases/spares_tile_good.def \
	RECORD=tests/cases/spares_tile_good.tsv $(CHECK_OPENROAD) checks/spares.tcl,fault: spare area)
	$(call expect_failure,selftest_spares_moved,$(SPARES_SELFTEST_ENV) DEF=tests/cases/spares_tile_moved.def \
	RECORD=tests/cases/spares_tile_moved.tsv $(CHECK_OPENROAD) checks/spares.tcl,is moved to)
	$(call expect_failure,selftest_spares_resized,$(SPARES_SELFTEST_ENV) DEF=tests/cases/spares_tile_resized.def \
	RECORD=tests/cases/spares_tile_resized.tsv $(CHECK_OPENROAD) checks/spares.tcl,is resized to)
	$(call expect_failure,selftest_spares_flop_clock,$(SPARES_SELFTEST_ENV) DEF=tests/cases/spares_tile_flop_clock.def \
	RECORD=tests/cases/spares_tile_flop_clock.tsv $(CHECK_OPENROAD) checks/spares.tcl,has its CLK pin untied)
	$(call expect_failure,selftest_spares_connected,$(SPARES_SELFTEST_ENV) DEF=tests/cases/spares_tile_connected.def \
	RECORD=tests/cases/spares_tile_connected.tsv $(CHECK_OPENROAD) checks/spares.tcl,is connected to net)
	$(call expect_failure,selftest_spares_footprint,$(SPARES_SELFTEST_ENV) DEF=tests/cases/spares_tile_footprint.def \
	RECORD=tests/cases/spares_tile_footprint.tsv $(CHECK_OPENROAD) checks/spares.tcl,lies inside the forward recursion)
	$(call expect_failure,selftest_spares_far,$(SPARES_SELFTEST_ENV) DEF=tests/cases/spares_tile_far.def \
	RECORD=tests/cases/spares_tile_far.tsv $(CHECK_OPENROAD) checks/spares.tcl,lie farther than 20.0 um)
	$(call expect_failure,selftest_spares_drive_alike,$(SPARES_SELFTEST_ENV) DEF=tests/cases/spares_tile_drive_alike.def \
	RECORD=tests/cases/spares_tile_drive_alike.tsv $(CHECK_OPENROAD) checks/spares.tcl,has no group of the other drive class)
	$(call expect_failure,selftest_spares_garbled,$(SPARES_SELFTEST_ENV) DEF=tests/cases/spares_tile_good.def \
	RECORD=tests/cases/spares_tile_garbled.tsv $(CHECK_OPENROAD) checks/spares.tcl,is neither a spare nor a group)
	@$(KIT_ENV) DEF=tests/cases/spares_tile_good.def OUT_DB=$(CHECK_DIR)/spares_dont_touch.odb \
	$(CHECK_PNR) tests/cases/spare_database.tcl >$(CHECK_DIR)/spares_dont_touch.log 2>&1 \
	|| { tail -20 $(CHECK_DIR)/spares_dont_touch.log; exit 1; }
	$(call expect_failure,selftest_spares_dont_touch,LEVEL=tile AREA_DEF=tests/cases/spares_tile_area.def \
	DB=$(CHECK_DIR)/spares_dont_touch.odb RECORD=tests/cases/spares_tile_good.tsv $(CHECK_PNR) \
	checks/spares.tcl,spare_g02_maj is not dont_touch)
	$(call expect_failure,selftest_spares_firm,LEVEL=tile AREA_DEF=tests/cases/spares_tile_area.def \
	DB=$(CHECK_DIR)/spares_dont_touch.odb RECORD=tests/cases/spares_tile_good.tsv $(CHECK_PNR) \
	checks/spares.tcl,spare_g01_maj is LOCKED$(COMMA) not FIRM)
	$(call run_check,selftest_spares_eco_good,$(SPARES_SELFTEST_ENV) DEF=tests/cases/spares_tile_eco.def \
	RECORD=tests/cases/spares_tile_good.tsv TABLE=tests/cases/spares_tile_eco.tsv $(CHECK_OPENROAD) checks/spares.tcl,SPARES PASS)
	$(call expect_failure,selftest_spares_eco_unlisted,$(SPARES_SELFTEST_ENV) DEF=tests/cases/spares_tile_eco_unlisted.def \
	RECORD=tests/cases/spares_tile_good.tsv TABLE=tests/cases/spares_tile_eco.tsv \
	$(CHECK_OPENROAD) checks/spares.tcl,spare_g02_inv is used and missing from the table)
	$(call expect_failure,selftest_spares_eco_tied,$(SPARES_SELFTEST_ENV) DEF=tests/cases/spares_tile_eco_tied.def \
	RECORD=tests/cases/spares_tile_good.tsv TABLE=tests/cases/spares_tile_eco.tsv \
	$(CHECK_OPENROAD) checks/spares.tcl,table spare spare_g01_oa21/B is left tied to spare_g01_low)
	$(call expect_failure,selftest_spares_top,$(KIT_ENV) LEVEL=top TILE_LEF=tests/cases/spares_mini_tile.lef \
	DEF=tests/cases/spares_top_clock.def RECORD=tests/cases/spares_top_clock.tsv $(CHECK_OPENROAD) \
	checks/spares.tcl,lies within a site of tile clock net tile_clock)
	$(call expect_failure,selftest_flat_timing,$(MINI_ENV) CORNER=SS LIBS="$(call corner_libs,SS)" \
	TOP_SPEF=tests/cases/flat_mini_top_slow_hop.spef $(CHECK_PNR) checks/flat_timing.tcl,FLAT TIMING FAIL)
	$(call expect_failure,selftest_clock,$(MINI_ENV) CORNER=FF LIBS="$(call corner_libs,FF)" \
	TOP_SPEF=tests/cases/flat_mini_top_slow_clock.spef $(CHECK_PNR) checks/clock_insertion.tcl,CLOCK FAIL)
	$(call expect_failure,selftest_clock_spare,$(MINI_ENV) TILE_NETLIST=tests/cases/flat_mini_tile_spare.v CORNER=FF \
	LIBS="$(call corner_libs,FF)" TOP_SPEF=tests/cases/flat_mini_top.spef \
	$(CHECK_PNR) checks/clock_insertion.tcl,12 register clock pins have no clock arrival)
	$(call run_check,selftest_liberty_flat,ROLE=flat $(MINI_ENV) CORNER=SS LIBS="$(call corner_libs,SS)" \
	TOP_SPEF=tests/cases/flat_mini_top.spef TABLE=$(CHECK_DIR)/selftest_liberty_flat.tsv \
	$(CHECK_PNR) checks/liberty_agreement.tcl,LIBERTY FLAT TABLE WRITTEN)
	$(call expect_failure,selftest_liberty,ROLE=tile $(MINI_ENV) CORNER=SS LIBS="$(call corner_libs,SS)" \
	TOP_SPEF=tests/cases/flat_mini_top.spef TABLE=$(CHECK_DIR)/selftest_liberty_flat.tsv \
	VIEW=tests/cases/flat_mini_tile_bad.lib $(CHECK_PNR) checks/liberty_agreement.tcl,LIBERTY FAIL)
	@echo "SELFTEST PASS"

# ARRAY TRIAL
# The hand-off folder alone, copied into an empty folder: checked for what it
# must hold, then arrayed five high and timed by the layout tool with nothing
# but the kit beside it. Both run after make handoff. The bad copy must fail
# the hand-off check on its undefined cell and the trial on its moved pin, and
# five instances at abutment must fail the trial on their south pins.
TRIAL_DIR = $(BUILD)/array_trial
TRIAL_CASE = tests/cases/array_trial
trial_run = (cd $(TRIAL_DIR)/$(1) && $(CHECK_PNR) $(CURDIR)/checks/array_trial.tcl)

define trial_copy
	@test -f $(HANDOFF_DIR)/SHA256SUMS || { echo "$(HANDOFF_DIR) has no SHA256SUMS: run make handoff first"; exit 1; }
	rm -rf $(TRIAL_DIR)/$(1)
	mkdir -p $(TRIAL_DIR)/$(1)
	cp -r $(HANDOFF_DIR) $(TRIAL_DIR)/$(1)/handoff
endef

.PHONY: array-trial array-trial-bad array-column

array-trial: CHECK_DIR = $(TRIAL_DIR)/good
array-trial:
	$(call trial_copy,good)
	$(call run_check,handoff_folder,$(PYTHON_EXE) checks/handoff_folder.py $(TRIAL_DIR)/good/handoff,HANDOFF PASS)
	$(call run_check,array_trial,$(call trial_run,good),ARRAY TRIAL PASS)
	@$(MAKE) --no-print-directory array-column

# ROUTED COLUMN
# Another copy of the folder, arrayed five high at the channel of the
# integration notes, with a pin of the column for every macro pin, routed by
# the router on M2 to M7. It passes on the router's verdicts alone. The
# column's wires, merged with the macro's GDS by the macro's own merge
# script, then go through the kit's DRC deck on windows over the channels
# and the bus ends, and its markers are reported, not judged. A channel far
# too narrow must fail in global routing.
COLUMN_CHANNEL ?= 8.64
COLUMN_TOO_NARROW = 1.08
DRC_DECK = $(PLATFORM)/drc/asap7.lydrc
column_run = (cd $(TRIAL_DIR)/$(1) && CHANNEL=$(2) $(KIT_ENV) $(CHECK_PNR) $(CURDIR)/checks/array_column.tcl)
COLUMN_GDS_ENV = DEF=column.def GDS=column.gds TOP=mlse_column CELL_LEFS= CELL_GDS= \
                 TILE_LEF=handoff/mlse_top.lef TILE_GDS=handoff/mlse_top.gds

array-column: CHECK_DIR = $(TRIAL_DIR)/column
array-column:
	$(call trial_copy,column)
	$(call run_check,array_column,$(call column_run,column,$(COLUMN_CHANNEL)),ARRAY COLUMN PASS)
	$(call run_check,column_gds,(cd $(TRIAL_DIR)/column && $(COLUMN_GDS_ENV) $(PYTHON_EXE) $(CURDIR)/flow/top/gds.py),wrote column.gds)
	$(call run_check,column_drc,(cd $(TRIAL_DIR)/column && $(PYTHON_EXE) $(CURDIR)/checks/column_drc.py \
	column.gds column_windows.txt $(DRC_DECK)),COLUMN DRC REPORTED)

array-trial-bad: CHECK_DIR = $(TRIAL_DIR)/bad
array-trial-bad:
	$(call trial_copy,bad)
	$(PYTHON_EXE) $(TRIAL_CASE)/bad_folder.py $(TRIAL_DIR)/bad/handoff >$(TRIAL_DIR)/bad/bad_folder.log 2>&1 \
	|| { tail -20 $(TRIAL_DIR)/bad/bad_folder.log; exit 1; }
	$(call expect_failure,handoff_folder,$(PYTHON_EXE) checks/handoff_folder.py $(TRIAL_DIR)/bad/handoff,cell mlse_spare_cell is referenced but not defined)
	$(call expect_failure,array_trial,$(call trial_run,bad),straight bus: in_data\[64\] of row_0 lies 0.048 um north of its pin-order offset)
	$(call trial_copy,abutted)
	$(call expect_failure,array_trial_abutted,(cd $(TRIAL_DIR)/abutted && CHANNEL=0 $(CHECK_PNR) $(CURDIR)/checks/array_trial.tcl),south pin clk of row_0 faces row_1 obstruction)
	$(call trial_copy,narrow)
	$(call expect_failure,array_column_narrow,$(call column_run,narrow,$(COLUMN_TOO_NARROW)),$(PNR_CONGESTION_FAILURE))
