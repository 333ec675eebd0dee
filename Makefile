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

.PHONY: all signoff ci ci-bench-tile ci-bench-top ci-early-tile ci-early-top ci-checks model-check synth-tile synth-top floorplan-tile place-tile cts-tile route-tile final-tile views-tile tile signoff-tile ci-flow equiv-tile equiv-tile-final equiv-tile-bad equiv-top-eco-final equiv-top-eco-bad timing-tile path-classes-tile slvt-trace-tile clock-power-tile picture-tile picture-tile-spares picture-tile-routed clean-tile FORCE
all: place-tile

# A file that another target makes must exist, or the step stops with its name.
define need
	@for file in $(1); do test -s $$file || { echo "$$file is missing: $(2)"; exit 1; }; done
endef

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

# The spare stage places the design once to find the forward recursion, fixes
# the spare groups off it and writes their record, spares.tsv.
$(TILE_DIR)/1_spares.sha: $(TILE_DIR)/1_floorplan.sha FORCE | $(TILE_DIR)/1_floorplan.odb
	$(call stamp,$< flow/tile/spares.tcl flow/spares.tcl,)

$(TILE_DIR)/1_spares.odb: $(TILE_DIR)/1_spares.sha
	$(call pnr_stage,spares)

$(TILE_DIR)/2_place_global.sha: $(TILE_DIR)/1_spares.sha FORCE | $(TILE_DIR)/1_spares.odb
	$(call stamp,$< flow/tile/place_global.tcl flow/tile/scan_stitch.tcl flow/tile/ci_checks.tcl flow/spares.tcl,)

$(TILE_DIR)/2_place_global.odb: $(TILE_DIR)/2_place_global.sha
	$(call pnr_stage,place_global)

$(TILE_DIR)/3_place_detail.sha: $(TILE_DIR)/2_place_global.sha FORCE | $(TILE_DIR)/2_place_global.odb
	$(call stamp,$< flow/tile/place_detail.tcl tools/hooks/options.tcl,)

$(TILE_DIR)/3_place_detail.odb: $(TILE_DIR)/3_place_detail.sha
	$(call pnr_stage,place_detail)

# The tree builder takes its leaves' slew aim from the libraries (stock).
# TREE_SLEW_AIM=45 aims at 45 ps, the tree of release 1.4, which has fewer
# and smaller buffers; on the 1.5 placement the whole tile drew 0.054 mW
# more with it (runs/tree_1_5.rst). The aim enters the tree stage's stamp.
export TREE_SLEW_AIM ?= stock

$(TILE_DIR)/4_cts.sha: $(TILE_DIR)/3_place_detail.sha FORCE | $(TILE_DIR)/3_place_detail.odb
	$(call stamp,$< flow/tile/cts.tcl flow/tile/scan_order.tcl tools/hooks/options.tcl,$(LIBS_FF) TREE_SLEW_AIM=$(TREE_SLEW_AIM))

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/4_cts.sha
	$(call pnr_stage,cts)

$(TILE_DIR)/5_1_route_global.sha: $(TILE_DIR)/4_cts.sha FORCE | $(TILE_DIR)/4_cts.odb
	$(call stamp,$< flow/tile/route_global.tcl tools/hooks/options.tcl,)

$(TILE_DIR)/5_1_route_global.odb: $(TILE_DIR)/5_1_route_global.sha
	$(call pnr_stage,route_global)

$(TILE_DIR)/5_2_route_detail.sha: $(TILE_DIR)/5_1_route_global.sha FORCE | $(TILE_DIR)/5_1_route_global.odb
	$(call stamp,$< flow/tile/route_detail.tcl,)

$(TILE_DIR)/5_2_route_detail.odb: $(TILE_DIR)/5_2_route_detail.sha
	$(call pnr_stage,route_detail)

$(TILE_DIR)/5_3_eco.sha: $(TILE_DIR)/5_2_route_detail.sha FORCE | $(TILE_DIR)/5_2_route_detail.odb
	$(call stamp,$< flow/tile/eco.tcl,)

$(TILE_DIR)/5_3_eco.odb: $(TILE_DIR)/5_3_eco.sha
	$(call pnr_stage,eco)

# FINAL LAYOUT AND HAND-OFF VIEWS
# The final stage writes the database, DEF, netlist, SPEF and the routed
# abstract. The GDS is merged by KLayout from the kit's cell layouts, and each
# corner's Liberty view is written in a session of its own.
$(TILE_DIR)/6_final.sha: $(TILE_DIR)/5_3_eco.sha FORCE | $(TILE_DIR)/5_3_eco.odb
	$(call stamp,$< flow/tile/final.tcl flow/spares.tcl flow/router_check.tcl,)

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/6_final.sha
	$(call pnr_stage,final)

$(TILE_DIR)/final.def $(TILE_DIR)/final.v: $(TILE_DIR)/6_final.odb ;

# The views and the hand-off take their parasitics from an OpenROAD
# extraction of the final DEF. The router's own extraction read the chain
# output paths 10.9 ps slower than sign-off's extraction of the same layout,
# which broke the views' 10 ps agreement with flat timing.
EXTRACT = openroad -no_splash -threads 4 -exit $(CURDIR)/flow/extract.tcl
$(TILE_DIR)/mlse_tile.spef: $(TILE_DIR)/6_final.odb flow/extract.tcl flow/via_resistance.tcl
	cd $(TILE_DIR) && DEF=final.def SPEF=mlse_tile.spef $(EXTRACT) >extract.log 2>&1 || { tail -20 extract.log; exit 1; }

PYTHON_EXE ?= python3

$(TILE_DIR)/mlse_tile.gds: $(TILE_DIR)/6_final.odb flow/tile/stream_gds.py
	cd $(TILE_DIR) && $(PYTHON_EXE) $(CURDIR)/flow/tile/stream_gds.py final.def mlse_tile.gds >stream_gds.log 2>&1 \
	|| { tail -20 stream_gds.log; exit 1; }

$(TILE_DIR)/mlse_tile_%.lib: $(TILE_DIR)/6_final.odb $(TILE_DIR)/mlse_tile.spef flow/views.tcl flow/join_views.py
	cd $(TILE_DIR) && LEVEL=tile CORNER=$* DATABASE=6_final.odb PARASITICS=mlse_tile.spef $(TILE_ENV) \
	$(PNR_RUN) -log views_$*.log $(CURDIR)/flow/views.tcl >views_$*.out 2>&1 || { tail -30 views_$*.log; exit 1; }
	cd $(TILE_DIR) && python3 $(CURDIR)/flow/join_views.py mlse_tile_$*.derated.lib mlse_tile_$*.plain.lib mlse_tile_$*.lib

TILE_VIEWS = $(TILE_DIR)/mlse_tile.gds $(foreach corner,SS TT FF,$(TILE_DIR)/mlse_tile_$(corner).lib)

# Power of the clock tree of a stage at TT, by the gates' kinds, with the
# whole tile's figure beside it (STAGE=4_cts by default). Stages before
# routing are priced on estimated wires, routed ones on extracted wires.
STAGE ?= 4_cts
stage_parasitics = $(if $(filter 5_% 6_%,$(1)),extracted,placement)
stage_def = $(if $(filter 6_final,$(1)),final,$(1)).def
clock-power-tile:
	$(call need,$(TILE_DIR)/$(call stage_def,$(STAGE)),build the stage first)
	cd $(TILE_DIR) && DEF=$(call stage_def,$(STAGE)) PARASITICS=$(call stage_parasitics,$(STAGE)) REPORT=$(STAGE).clock_power.txt \
	    SDC_FUNC=$(CURDIR)/constraints/mlse_tile.func.sdc openroad -no_splash -no_init -threads $(THREADS) -exit \
	    $(CURDIR)/flow/tile/clock_power.tcl >$(STAGE).clock_power.log 2>&1 || { tail -20 $(STAGE).clock_power.log; exit 1; }
	cat $(TILE_DIR)/$(STAGE).clock_power.txt

floorplan-tile: $(TILE_DIR)/1_floorplan.odb
spares-tile: $(TILE_DIR)/1_spares.odb
place-tile: $(TILE_DIR)/3_place_detail.odb
cts-tile: $(TILE_DIR)/4_cts.odb
route-tile: $(TILE_DIR)/5_2_route_detail.odb
final-tile: $(TILE_DIR)/6_final.odb $(TILE_DIR)/mlse_tile.gds
views-tile: $(TILE_VIEWS)
tile: views-tile picture-tile-routed

# TILE SIGN-OFF
# The whole sign-off run on the routed tile, in its default report folder,
# where the top's run finds it.
signoff-tile: $(TILE_VIEWS)
	$(SIGNOFF) run signoff/mlse_tile.toml -j $(THREADS) $(SIGNOFF_ARGS)

timing-tile: $(TILE_DIR)/3_place_detail.odb
	$(call pnr_stage,timing)

# Worst setup slack at SS and hold slack at FF, with failing endpoints, by
# path class of the routed tile, on the router's extraction, into
# build/tile/path_classes.txt and path_classes_hold.txt.
path-classes-tile: $(TILE_DIR)/6_final.odb
	cd $(TILE_DIR) && DATABASE=6_final.odb SPEF=mlse_tile.router.spef REPORT=path_classes SDC_FUNC=$(CURDIR)/constraints/mlse_tile.func.sdc \
	$(PNR_RUN) -log path_classes.log $(CURDIR)/flow/tile/path_classes.tcl >path_classes.out 2>&1 \
	|| { tail -20 path_classes.log; exit 1; }
	cd $(TILE_DIR) && CORNER=FF DATABASE=6_final.odb SPEF=mlse_tile.router.spef REPORT=path_classes_hold SDC_FUNC=$(CURDIR)/constraints/mlse_tile.func.sdc \
	$(PNR_RUN) -log path_classes_hold.log $(CURDIR)/flow/tile/path_classes.tcl >path_classes_hold.out 2>&1 \
	|| { tail -20 path_classes_hold.log; exit 1; }
	cat $(TILE_DIR)/path_classes.txt $(TILE_DIR)/path_classes_hold.txt

# SLVT TRACE
# SLVT cells at the output of each stage by kind and unit, then the routed
# tile's SLVT cells by the setup slack through them at SS, the swaps to LVT
# that keep every path at SLVT_MARGIN or more, and their leakage at TT
# against LVT twins. Nothing is written back to the databases.
SLVT_MARGIN ?= 30
TILE_STAGES = 1_floorplan 2_place_global 3_place_detail 4_cts 5_1_route_global 5_2_route_detail 5_3_eco
slvt_slack = cd $(TILE_DIR) && CORNER=$(1) MARGIN=$(SLVT_MARGIN) DATABASE=6_final.odb SPEF=mlse_tile.router.spef REPORT=$(2).txt \
             SDC_FUNC=$(CURDIR)/constraints/mlse_tile.func.sdc $(PNR_RUN) -log $(2).log $(CURDIR)/flow/tile/slvt_slack.tcl >$(2).out 2>&1 \
             || { tail -20 $(2).log; exit 1; }

slvt-trace-tile:
	$(call need,$(TILE_DIR)/6_final.odb $(TILE_DIR)/mlse_tile.router.spef $(SYNTH_TILE)/netlist.v,build the tile first)
	python3 flow/tile/slvt_stages.py $(TILE_DIR)/slvt_stages.txt $(SYNTH_TILE)/netlist.v \
	    $(foreach stage,$(TILE_STAGES),$(TILE_DIR)/$(stage).def) $(TILE_DIR)/final.def
	$(call slvt_slack,SS,slvt_slack)
	$(call slvt_slack,TT,slvt_leakage)
	cat $(TILE_DIR)/slvt_slack.txt $(TILE_DIR)/slvt_leakage.txt

picture-tile: $(TILE_DIR)/3_place_detail.odb
	cd $(TILE_DIR) && QT_QPA_PLATFORM=offscreen DEF=3_place_detail.def PICTURE=$(CURDIR)/runs/mlse_tile_placed.png \
	openroad -exit -no_splash $(CURDIR)/flow/tile/picture.tcl >picture.log 2>&1

# The placed tile with its spare groups and the forward recursion's cells and
# footprint highlighted.
picture-tile-spares: $(TILE_DIR)/3_place_detail.odb
	cd $(TILE_DIR) && QT_QPA_PLATFORM=offscreen DEF=3_place_detail.def SPARES=1 PICTURE=$(CURDIR)/runs/mlse_tile_spares.png \
	openroad -exit -no_splash $(CURDIR)/flow/tile/picture.tcl >picture_spares.log 2>&1 \
	|| { tail -20 picture_spares.log; exit 1; }

picture-tile-routed: $(TILE_DIR)/6_final.odb
	cd $(TILE_DIR) && QT_QPA_PLATFORM=offscreen DEF=final.def PICTURE=$(CURDIR)/runs/mlse_tile_routed.png \
	openroad -exit -no_splash $(CURDIR)/flow/tile/picture.tcl >picture_routed.log 2>&1 \
	|| { tail -20 picture_routed.log; exit 1; }

# CI FLOW
# Synthesis and the tile through global placement. The stage script fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or
# an unconnected supply. Equivalence then proves the netlist it wrote.
ci-flow: $(TILE_DIR)/2_place_global.odb

equiv-tile: $(TILE_DIR)/2_place_global.odb
	$(EQUIV_RUN) $(CURDIR)/$(BUILD)/equiv/mlse_tile $(CURDIR)/$(TILE_DIR)/2_place_global.v mlse_tile $(RTL)

# The routed tile's final netlist against the RTL, outside CI. The sign-off
# command's own comparison of these two rests partly on random cycles.
equiv-tile-final: $(TILE_DIR)/6_final.odb
	$(EQUIV_RUN) $(CURDIR)/$(BUILD)/equiv/mlse_tile_final $(CURDIR)/$(TILE_DIR)/final.v mlse_tile $(RTL)

# The same proof must fail on a copy of the placed tile with one gate of the
# forward loop changed, or a pass of equiv-tile would say little.
equiv-tile-bad: $(TILE_DIR)/2_place_global.odb
	@mkdir -p $(BUILD)/equiv/bad
	python3 tests/cases/equiv_forward_gate.py $(TILE_DIR)/2_place_global.v $(BUILD)/equiv/bad/2_place_global.v
	@if $(EQUIV_RUN) $(CURDIR)/$(BUILD)/equiv/mlse_tile_bad $(CURDIR)/$(BUILD)/equiv/bad/2_place_global.v mlse_tile $(RTL) \
	    >$(BUILD)/equiv/bad/run.log 2>&1; then echo "equiv-tile-bad: the changed netlist was proved"; exit 1; fi
	@grep 'not proved (exit 1)' $(BUILD)/equiv/bad/run.log || { tail -20 $(BUILD)/equiv/bad/run.log; exit 1; }

# MACRO AFTER THE OVERRUN CLEAR
# The ECO'd macro's final netlist against the patched top RTL, each tile
# compared at its pins as a black box. The 1.5 netlist must fail the same
# proof at err_overrun, and so must the ECO'd netlist with the clear taking
# bit 67 uninverted. A proof cut short must end undecided and fail too.
TOP_ECO_DIR ?= $(BUILD)/top_eco
ECO_RTL_DIR ?= $(BUILD)/eco/src/rtl
ECO_BASE_NETLIST ?= $(TOP_DIR)/final.v
ECO_TABLE ?= eco/overrun_clear.tsv
EQUIV_ECO_DIR = $(BUILD)/equiv/mlse_top_eco
equiv_top_eco = $(3) BLACKBOX=mlse_tile $(EQUIV_RUN) $(EQUIV_ECO_DIR)/$(1) $(2) mlse_top $(ECO_RTL)

define equiv_top_eco_fails
	@if $(call equiv_top_eco,$(1),$(2),$(4)) >$(EQUIV_ECO_DIR)/$(1).log 2>&1; then \
	    echo "equiv-top-eco-bad: $(1) was proved"; exit 1; fi
	@grep '$(3)' $(EQUIV_ECO_DIR)/$(1).log || { tail -20 $(EQUIV_ECO_DIR)/$(1).log; exit 1; }
endef

equiv-top-eco-final:
	$(call need,$(TOP_ECO_DIR)/final.v,the macro ECO writes it)
	$(call need,$(ECO_RTL_DIR)/mlse_top.v,make eco-sources writes the patched RTL)
	$(call equiv_top_eco,final,$(TOP_ECO_DIR)/final.v)

equiv-top-eco-bad:
	$(call need,$(TOP_ECO_DIR)/final.v $(ECO_BASE_NETLIST) $(ECO_TABLE),the macro ECO and the 1.5 macro write them)
	$(call need,$(ECO_RTL_DIR)/mlse_top.v,make eco-sources writes the patched RTL)
	@mkdir -p $(EQUIV_ECO_DIR)
	python3 tests/cases/equiv_clear_polarity.py $(ECO_TABLE) $(TOP_ECO_DIR)/final.v $(EQUIV_ECO_DIR)/clear_polarity.v
	$(call equiv_top_eco_fails,release_1_5,$(ECO_BASE_NETLIST),differs at err_overrun)
	$(call equiv_top_eco_fails,clear_polarity,$(EQUIV_ECO_DIR)/clear_polarity.v,differs at err_overrun)
	$(call equiv_top_eco_fails,cut_short,$(TOP_ECO_DIR)/final.v,undecided,EQUIV_BUDGET_S=0.01)

# CONTINUOUS INTEGRATION
# Each step is a make target of its own, so that one failure does not hide the
# others. The run ends on a count of passed and failed steps and fails if any
# step failed.
SIGNOFF = signoff
SIGNOFF_JOBS = 8
CI_DIR = $(BUILD)/ci
CI_STEPS = ci-flow equiv-tile equiv-tile-bad model-check check-scale-table check-power-assertions ci-bench-tile ci-bench-top \
           ci-bench-top-eco ci-early-tile ci-early-top ci-checks check-selftest

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step: pass"; \
	    else failed=$$((failed + 1)); echo "== $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The sign-off command's function groups on each level, mutants and coverage
# included, then its early run (the tile on its global placement, the top on
# its placement).
ci-bench-tile ci-bench-top: ci-bench-%:
	$(SIGNOFF) run signoff/mlse_$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench_$*

ci-early-tile: $(TILE_DIR)/2_place_global.odb
	$(SIGNOFF) run signoff/mlse_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE_DIR)/2_place_global.def --out $(CI_DIR)/early_tile

ci-early-top: place-top
	$(SIGNOFF) run signoff/mlse_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_DIR)/3_place.def --out $(CI_DIR)/early_top

ci-checks: place-top
	$(MAKE) --no-print-directory checks CHECK_STAGE=placed

# The reference model's own check: hard decisions at high signal-to-noise
# ratio must equal the symbols sent.
MODEL_CHECK_DIR = $(BUILD)/model_check
model-check:
	@mkdir -p $(MODEL_CHECK_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module mlse_model_check -Mdir $(MODEL_CHECK_DIR) \
	    model/mlse_model.sv tb/mlse_tb_pkg.sv tb/mlse_model_check.sv >$(MODEL_CHECK_DIR)/build.log 2>&1 \
	    || { tail -20 $(MODEL_CHECK_DIR)/build.log; exit 1; }
	$(MODEL_CHECK_DIR)/Vmlse_model_check >$(MODEL_CHECK_DIR)/run.log 2>&1 \
	    || { grep -v '^-' $(MODEL_CHECK_DIR)/run.log | tail -5; exit 1; }
	@grep -x 'MODEL CHECK PASS' $(MODEL_CHECK_DIR)/run.log
	@# Heavy noise must make the hard decisions miss, or the check could not fail.
	@if $(MODEL_CHECK_DIR)/Vmlse_model_check +noise=20 >$(MODEL_CHECK_DIR)/noisy.log 2>&1; then \
	    echo "model check passed a noisy channel"; exit 1; fi
	@grep -q 'decisions differ' $(MODEL_CHECK_DIR)/noisy.log || { tail -5 $(MODEL_CHECK_DIR)/noisy.log; exit 1; }
	@echo "model check fails on a noisy channel, as it should"

# SCALE TABLE STREAM
# The samples and writes of the bench's scale_table run are planned with the
# model ahead of the run and committed as bench data. scale-table writes the
# file again, and check-scale-table fails if the committed file differs from
# what the generator writes now.
SCALE_TABLE = tests/cases/scale_table.hex
SCALE_TABLE_DIR = $(BUILD)/scale_table
SCALE_TABLE_SOURCES = model/mlse_model.sv tests/cases/scale_table_stream.sv
scale_table_stream = $(SIM_RUN) --top scale_table_stream $(SCALE_TABLE_SOURCES) +out=$(1) >$(SCALE_TABLE_DIR)/generate.log 2>&1 \
                     || { tail -20 $(SCALE_TABLE_DIR)/generate.log; exit 1; }

scale-table check-scale-table: SIM_THREADS = 1

scale-table:
	@mkdir -p $(SCALE_TABLE_DIR)
	$(call scale_table_stream,$(SCALE_TABLE))

check-scale-table:
	@mkdir -p $(SCALE_TABLE_DIR)
	rm -f $(SCALE_TABLE_DIR)/scale_table.hex
	$(call scale_table_stream,$(SCALE_TABLE_DIR)/scale_table.hex)
	@cmp $(SCALE_TABLE) $(SCALE_TABLE_DIR)/scale_table.hex \
	|| { echo "$(SCALE_TABLE) differs from its generator's output (make scale-table writes it)"; exit 1; }
	@echo "$(SCALE_TABLE) equals its generator's output"

.PHONY: scale-table check-scale-table

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on the tile and
# then on the macro (which needs the tile's run), then the own checks on the
# routed levels, the hand-off views and the array trial on them, the proofs
# of the routed tile and of the RTL against the folded 1.3.1 RTL, and the
# power measures' assertions with their changed copies. Release 1.5.1 then
# follows on the routed 1.5 macro (eco-levels). A level that
# does not give SIGNOFF PASS fails the target at its end, after the hand-off
# has been built from the routed databases, so that one call shows every miss.
# A release starts from an empty build/ with SIGNOFF_ARGS=--release and names
# its run record with RUN. SIGNOFF_ARGS=--record writes the figures to
# runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-tile || failed="$$failed mlse_tile"; \
	$(MAKE) --no-print-directory signoff-top || failed="$$failed mlse_top"; \
	$(MAKE) --no-print-directory views-top checks-routed checks handoff array-trial array-trial-bad || exit 1; \
	$(MAKE) --no-print-directory equiv-tile-final path-classes-tile check-power-selftest equiv-rtl-fold equiv-rtl-fold-bad || exit 1; \
	$(MAKE) --no-print-directory eco-levels || failed="$$failed eco-levels"; \
	for level in mlse_tile mlse_top; do \
	    case " $$failed " in *" $$level "*) continue;; esac; \
	    python3 -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')" \
	        $(BUILD)/signoff/$$level/report.json || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off:$$failed"; exit 1; fi; \
	echo "make signoff: every level signed off, every own check passed"

clean-tile:
	rm -rf $(TILE_DIR)

FORCE:

.DELETE_ON_ERROR:

-include flow/top/top.mk
-include flow/eco.mk
-include flow/top_eco.mk
-include flow/tile/tree_compare.mk
-include checks/checks.mk
-include checks/power_checks.mk
-include flow/power/power.mk
-include flow/power/operating_points.mk
