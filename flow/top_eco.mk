# MACRO ECO OF RELEASE 1.3
# The LLR scale changes the tile alone. The macro ECO takes the routed 1.2
# macro as it stands, with the ECO'd tile's abstract, and redoes only what
# depends on the tile: GDS, parasitics, views, hand-off constraints and flat
# timing. Every step reads the 1.2 macro and the ECO'd tile by content
# stamps, so it runs again exactly when one of them changes. A copy of the
# 1.2 tile's views stands in for the ECO'd tile with TILE_ECO_DIR=FOLDER.
TILE_ECO_DIR ?= $(BUILD)/tile_eco
TOP_ECO_DIR = $(BUILD)/top_eco
TOP_ECO_START = $(TOP_DIR)/final.def

TILE_ECO_LEF = $(TILE_ECO_DIR)/mlse_tile.lef
TILE_ECO_GDS = $(TILE_ECO_DIR)/mlse_tile.gds
TILE_ECO_LIBS = $(foreach corner,SS TT FF,$(TILE_ECO_DIR)/mlse_tile_$(corner).lib)

TOP_ECO_ENV = OUT=$(CURDIR)/$(TOP_ECO_DIR) TILE_LEF=$(CURDIR)/$(TILE_ECO_LEF) \
              TILE_LIB_SS=$(CURDIR)/$(TILE_ECO_DIR)/mlse_tile_SS.lib TILE_LIB_TT=$(CURDIR)/$(TILE_ECO_DIR)/mlse_tile_TT.lib \
              TILE_LIB_FF=$(CURDIR)/$(TILE_ECO_DIR)/mlse_tile_FF.lib \
              SDC_FUNC=$(CURDIR)/constraints/mlse_top.func.sdc SDC_SHIFT=$(CURDIR)/constraints/mlse_top.shift.sdc

# Neither the 1.2 macro nor the ECO'd tile is made here, so a missing one
# stops the step with its name.
define need
	@for file in $(1); do test -s $$file || { echo "$$file is missing: $(2)"; exit 1; }; done
endef

.PHONY: top-eco views-top-eco timing-top-eco-flat signoff-top-eco checks-eco handoff-eco handoff-eco-bad \
        array-trial-eco eco-levels clean-top-eco

# DATABASE
# The layout tool writes the database, DEF and netlists that the views and
# the hand-off read. No shape of the top changes, so the DEF equals its start
# byte for byte, and the frozen check refuses a start that equals the final
# layout. Sign-off therefore reads a database that OpenROAD writes from that
# DEF with the ECO'd tile's abstract in it, because OpenROAD cannot read the
# layout tool's database.
$(TOP_ECO_DIR)/final.sha: FORCE
	$(call stamp,$(TOP_ECO_START) $(TILE_ECO_LEF) flow/top_eco/eco.tcl flow/top_eco/database.tcl,$(CELL_LEFS))

$(TOP_ECO_DIR)/final.odb: $(TOP_ECO_DIR)/final.sha
	$(call need,$(TOP_ECO_START),build the 1.2 macro first (make top))
	$(call need,$(TILE_ECO_LEF),build the ECO'd tile first (make tile-eco))
	cd $(TOP_ECO_DIR) && START=$(CURDIR)/$(TOP_ECO_START) $(TOP_ECO_ENV) \
	$(PNR) -exit -no_splash -threads $(TOP_THREADS) $(CURDIR)/flow/top_eco/eco.tcl >eco.log 2>&1 \
	|| { tail -30 eco.log; exit 1; }
	cd $(TOP_ECO_DIR) && DEF=final.def DATABASE=final_openroad.odb TILE_LEF=$(CURDIR)/$(TILE_ECO_LEF) \
	openroad -no_splash -threads $(TOP_THREADS) -exit $(CURDIR)/flow/top_eco/database.tcl >database.log 2>&1 \
	|| { tail -20 database.log; exit 1; }

$(TOP_ECO_DIR)/final.def $(TOP_ECO_DIR)/final.v $(TOP_ECO_DIR)/final_openroad.odb: $(TOP_ECO_DIR)/final.odb ;

# PARASITICS AND GDS
$(TOP_ECO_DIR)/final.spef: $(TOP_ECO_DIR)/final.odb flow/extract.tcl flow/via_resistance.tcl
	cd $(TOP_ECO_DIR) && DEF=final.def SPEF=final.spef TILE_LEF=$(CURDIR)/$(TILE_ECO_LEF) $(EXTRACT) >extract.log 2>&1 \
	|| { tail -20 extract.log; exit 1; }

$(TOP_ECO_DIR)/gds.sha: $(TOP_ECO_DIR)/final.sha FORCE | $(TOP_ECO_DIR)/final.odb
	$(call stamp,$< flow/top/gds.py $(TILE_ECO_GDS),$(CELL_GDS))

$(TOP_ECO_DIR)/mlse_top.gds: $(TOP_ECO_DIR)/gds.sha
	$(call need,$(TILE_ECO_GDS),build the ECO'd tile first (make tile-eco))
	cd $(TOP_ECO_DIR) && DEF=final.def GDS=mlse_top.gds TILE_LEF=$(CURDIR)/$(TILE_ECO_LEF) TILE_GDS=$(CURDIR)/$(TILE_ECO_GDS) \
	CELL_GDS="$(CELL_GDS)" $(PYTHON_EXE) $(CURDIR)/flow/top/gds.py >gds.log 2>&1 || { tail -20 gds.log; exit 1; }

# MACRO VIEWS
# By the 1.2 scripts, each corner in a session of its own, with the ECO'd
# tile's view of that corner.
TOP_ECO_VIEWS = $(TOP_ECO_DIR)/mlse_top.lef $(foreach corner,SS TT FF,$(TOP_ECO_DIR)/mlse_top_$(corner).lib) \
                $(foreach mode,func shift,$(TOP_ECO_DIR)/handoff_$(mode).sdc) $(TOP_ECO_DIR)/mlse_top.pins.csv

$(TOP_ECO_DIR)/views.sha: $(TOP_ECO_DIR)/final.sha $(TOP_ECO_DIR)/final.spef FORCE | $(TOP_ECO_DIR)/final.odb
	$(call stamp,$< $(TOP_ECO_DIR)/final.spef flow/views.tcl flow/join_views.py flow/top/views.tcl flow/top/handoff_sdc.tcl \
	        constraints/mlse_top.func.sdc constraints/mlse_top.shift.sdc $(TILE_ECO_LIBS),$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(TOP_ECO_DIR)/mlse_top.lef: $(TOP_ECO_DIR)/views.sha
	cd $(TOP_ECO_DIR) && DATABASE=final.odb DESIGN=mlse_top $(view_session) $(CURDIR)/flow/top/views.tcl >abstract.log 2>&1 \
	|| { tail -30 abstract.log; exit 1; }

$(TOP_ECO_DIR)/mlse_top_%.lib: $(TOP_ECO_DIR)/views.sha
	$(call need,$(TILE_ECO_DIR)/mlse_tile_$*.lib,build the ECO'd tile's views first (make tile-eco))
	cd $(TOP_ECO_DIR) && LEVEL=top CORNER=$* DESIGN=mlse_top DATABASE=final.odb PARASITICS=final.spef $(TOP_ECO_ENV) \
	$(view_session) $(CURDIR)/flow/views.tcl >views_$*.log 2>&1 || { tail -30 views_$*.log; exit 1; }
	cd $(TOP_ECO_DIR) && python3 $(CURDIR)/flow/join_views.py mlse_top_$*.derated.lib mlse_top_$*.plain.lib mlse_top_$*.lib

$(TOP_ECO_DIR)/handoff_%.sdc: $(TOP_ECO_DIR)/views.sha
	cd $(TOP_ECO_DIR) && SDC=$(CURDIR)/constraints/mlse_top.$*.sdc HANDOFF_SDC=handoff_$*.sdc DATABASE=final.odb \
	PARASITICS=final.spef $(TOP_ECO_ENV) $(view_session) $(CURDIR)/flow/top/handoff_sdc.tcl >handoff_sdc_$*.log 2>&1 \
	|| { tail -30 handoff_sdc_$*.log; exit 1; }

$(TOP_ECO_DIR)/mlse_top.pins.csv: $(TOP_ECO_DIR)/mlse_top.lef flow/top/pin_list.py
	python3 flow/top/pin_list.py $< $@

views-top-eco: $(TOP_ECO_VIEWS)

# FLAT TIMING
# The ECO'd tile's netlist and parasitics in every copy, with every chain
# hop at SS setup and FF hold, into flat_timing.log.
$(TOP_ECO_DIR)/flat.sha: $(TOP_ECO_DIR)/final.sha $(TOP_ECO_DIR)/final.spef FORCE | $(TOP_ECO_DIR)/final.odb
	$(call stamp,$< $(TOP_ECO_DIR)/final.spef flow/top/flat_timing.tcl flow/top/clock_report.tcl constraints/mlse_top.func.sdc \
	        $(TILE_ECO_DIR)/final.v $(TILE_ECO_DIR)/mlse_tile.spef,$(LIBS_SS) $(LIBS_FF))

$(TOP_ECO_DIR)/flat_timing.log: $(TOP_ECO_DIR)/flat.sha
	cd $(TOP_ECO_DIR) && $(TOP_ECO_ENV) TILE_NETLIST=$(CURDIR)/$(TILE_ECO_DIR)/final.v TILE_SPEF=$(CURDIR)/$(TILE_ECO_DIR)/mlse_tile.spef \
	$(PNR) -exit -no_splash -threads $(TOP_THREADS) $(CURDIR)/flow/top/flat_timing.tcl >flat_timing.out 2>&1 \
	|| { tail -30 flat_timing.out; exit 1; }
	mv $(TOP_ECO_DIR)/flat_timing.out $@

timing-top-eco-flat: $(TOP_ECO_DIR)/flat_timing.log

top-eco: $(TOP_ECO_DIR)/mlse_top.gds views-top-eco timing-top-eco-flat

# SIGN-OFF
# The whole run in its default report folder, after the ECO'd tile's own
# run, which its levels check reads.
signoff-top-eco: $(TOP_ECO_DIR)/mlse_top.gds $(TOP_ECO_DIR)/final_openroad.odb
	$(SIGNOFF) run signoff/mlse_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# OWN CHECKS
# The routed checks of 1.2, run again on the ECO'd tile, the macro ECO and
# their sign-off runs, into a check folder of their own. The patched RTL
# goes through the reset simulation, and the ECO'd tile's netlist through
# the scan shift, so that its longer chains are flushed. Neither ECO level
# has a floorplan or placement of its own: the floorplan stage and the
# starting utilization are those of the 1.2 tile, which the frozen checks
# hold, and the placed-stage checks read the final layouts. The 1.2 stage
# files that those checks name as prerequisites are taken as made (-o),
# because the ECO checks read none of them. CHECKS_ECO names other checks
# to run so, such as check-flat-timing-func-TT.
CHECK_ECO_DIR = $(BUILD)/checks_eco
TILE_ECO_RUN ?= $(SIGNOFF_DIR)/mlse_tile_eco
TOP_ECO_RUN ?= $(SIGNOFF_DIR)/mlse_top_eco
CHECKS_ECO ?= checks-routed

checks-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $(CHECKS_ECO) CHECK_DIR=$(CHECK_ECO_DIR) \
	    -o $(TILE_DIR)/2_place_global.odb -o $(TOP_DIR)/3_place.odb \
	    RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))" PINS_TILE_LEF=$(TILE_ECO_LEF) TOP_TILE_LEF=$(TILE_ECO_LEF) \
	    TILE_PLACED_DEF=$(TILE_ECO_DIR)/final.def TOP_PLACED_DEF=$(TOP_ECO_DIR)/final.def \
	    TILE_FINAL_DEF=$(TILE_ECO_DIR)/final.def TOP_FINAL_DEF=$(TOP_ECO_DIR)/final.def \
	    SCAN_TILE_NETLIST=$(TILE_ECO_DIR)/final.v SCAN_TOP_NETLIST=$(TOP_ECO_DIR)/final.v \
	    TILE_VIEW='$(TILE_ECO_DIR)/mlse_tile_$$(1).lib' TOP_VIEW='$(TOP_ECO_DIR)/mlse_top_$$(1).lib' \
	    FLAT_TILE_RUN=$(TILE_ECO_RUN) FLAT_TOP_RUN=$(TOP_ECO_RUN) \
	    TOP_FLOW_SCRIPTS="$(TOP_FLOW_SCRIPTS) $(wildcard flow/top_eco/*.tcl)"

# HAND-OFF
# The 1.2 hand-off's files under the same names, from the ECO levels. The
# manifest names the release, the ECO and the verdicts of all four runs.
HANDOFF_ECO_DIR = $(BUILD)/handoff_eco
HANDOFF_ECO_FILES = $(subst $(TOP_DIR)/,$(TOP_ECO_DIR)/,$(subst $(TILE_DIR)/,$(TILE_ECO_DIR)/,$(HANDOFF_FILES)))
SIGNOFF_ECO_REPORTS = $(SIGNOFF_REPORTS) $(TILE_ECO_RUN)/report.json $(TOP_ECO_RUN)/report.json
ECO_NAME = the tile's LLR scale ECO on release 1.2
ECO_RELEASE = 1.3.1

handoff-eco: $(foreach file,$(HANDOFF_ECO_FILES),$(call handoff_source,$(file)))
	$(call need,$(SIGNOFF_ECO_REPORTS),run the four sign-off runs first)
	rm -rf $(HANDOFF_ECO_DIR).new
	mkdir -p $(HANDOFF_ECO_DIR).new
	$(foreach file,$(HANDOFF_ECO_FILES),cp $(call handoff_source,$(file)) $(HANDOFF_ECO_DIR).new/$(call handoff_name,$(file)) &&) true
	python3 flow/handoff_manifest.py --release $(ECO_RELEASE) --eco "$(ECO_NAME)" $(HANDOFF_ECO_DIR).new/MANIFEST $(RUN) $(SIGNOFF_ECO_REPORTS)
	cd $(HANDOFF_ECO_DIR).new && sha256sum MANIFEST $(sort $(foreach file,$(HANDOFF_ECO_FILES),$(call handoff_name,$(file)))) >SHA256SUMS
	rm -rf $(HANDOFF_ECO_DIR)
	mv $(HANDOFF_ECO_DIR).new $(HANDOFF_ECO_DIR)
	@echo "hand-off $(ECO_RELEASE): $(words $(HANDOFF_ECO_FILES)) files and MANIFEST in $(HANDOFF_ECO_DIR), checksums in SHA256SUMS"

# ARRAY TRIAL
# The 1.2 trial on the 1.3 folder. A copy of that folder whose manifest
# lacks the macro ECO's verdict must fail the hand-off check.
TRIAL_ECO_DIR = $(BUILD)/array_trial_eco

array-trial-eco:
	$(MAKE) --no-print-directory array-trial HANDOFF_DIR=$(HANDOFF_ECO_DIR) TRIAL_DIR=$(TRIAL_ECO_DIR)

handoff-eco-bad: CHECK_DIR = $(TRIAL_ECO_DIR)/bad_manifest
handoff-eco-bad:
	@test -f $(HANDOFF_ECO_DIR)/SHA256SUMS || { echo "$(HANDOFF_ECO_DIR) has no SHA256SUMS: run make handoff-eco first"; exit 1; }
	rm -rf $(CHECK_DIR)
	mkdir -p $(CHECK_DIR)
	cp -r $(HANDOFF_ECO_DIR) $(CHECK_DIR)/handoff
	sed -i '/^signoff mlse_top_eco /d' $(CHECK_DIR)/handoff/MANIFEST
	cd $(CHECK_DIR)/handoff && sed -i "s/^[0-9a-f]*  MANIFEST$$/$$(sha256sum MANIFEST | cut -c1-64)  MANIFEST/" SHA256SUMS
	$(call expect_failure,handoff_folder,$(PYTHON_EXE) checks/handoff_folder.py $(CHECK_DIR)/handoff,no signoff mlse_top_eco line)

# RELEASE 1.3 LEVELS
# After the 1.2 levels: the tile ECO and the macro ECO, both sign-off runs,
# the own checks, the hand-off and the array trial. As in the 1.2 sign-off,
# a level that does not pass fails the target at its end, after the hand-off
# has been built, so that one call shows every miss.
eco-levels:
	@failed=""; \
	$(MAKE) --no-print-directory tile-eco top-eco || exit 1; \
	$(MAKE) --no-print-directory signoff-tile-eco || failed="$$failed mlse_tile_eco"; \
	$(MAKE) --no-print-directory signoff-top-eco || failed="$$failed mlse_top_eco"; \
	$(MAKE) --no-print-directory checks-eco equiv-tile-eco path-classes-tile-eco handoff-eco array-trial-eco handoff-eco-bad || exit 1; \
	for run in $(TILE_ECO_RUN) $(TOP_ECO_RUN); do \
	    level=$$(basename $$run); \
	    case " $$failed " in *" $$level "*) continue;; esac; \
	    python3 -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')" \
	        $$run/report.json || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-levels: not signed off:$$failed"; exit 1; fi; \
	echo "make eco-levels: both ECO levels signed off, every own check passed"

clean-top-eco:
	rm -rf $(TOP_ECO_DIR)

# TIMING SHIFTS OF THE ECO
# The worst path of a class of the tile, and the flat macro's worst output
# path, in release 1.2 and in the ECO. Each worst path is timed again along
# the other layout's pins and edges, so that both are set side by side stage
# by stage, and the routed wires and parasitics of the nets on the paths are
# compared between the two layouts. Tile paths are timed as the path classes
# are (SS, the router's extraction), flat paths as the flat timing check
# times them (sign-off's netlists and parasitics at SS). SHIFT_FROM names a
# finished build folder that holds both releases, which is only read.
SHIFT_FROM ?= $(BUILD)
SHIFT_DIR = $(BUILD)/shifts
SHIFT_CLASS_TO ?= u_forward_acs.alpha_q*/D
SHIFT_TILE_SPEF ?= mlse_tile.router.spef
SHIFT_FLAT_TO ?= out_*

shift_tile = LEVEL=tile LIBS="$(LIBS_SS)" SDC=$(CURDIR)/constraints/mlse_tile.func.sdc TO='$(SHIFT_CLASS_TO)' \
             DATABASE=$(SHIFT_FROM)/$(1)/6_final.odb SPEF=$(SHIFT_FROM)/$(1)/$(SHIFT_TILE_SPEF)
shift_flat = LEVEL=macro REFERENCE=1 MODE=func CORNER=SS CLOCKS=propagated LIBS="$(call corner_libs,SS)" TO='$(SHIFT_FLAT_TO)' \
             SDC=constraints/mlse_top.func.sdc \
             TILE_NETLIST=$(SHIFT_FROM)/signoff/$(1)/layout/final.v TILE_SPEF=$(SHIFT_FROM)/signoff/$(1)/parasitics/SS.spef \
             TOP_NETLIST=$(SHIFT_FROM)/signoff/$(2)/layout/final.v TOP_SPEF=$(SHIFT_FROM)/signoff/$(2)/parasitics/SS.spef
trace_run = $(1) OUT=$(SHIFT_DIR)/$(2) PINS=$(3) $(CHECK_PNR) checks/path_trace.tcl >$(SHIFT_DIR)/$(2).log 2>&1 \
            || { grep -v '^\[INFO' $(SHIFT_DIR)/$(2).log | tail -20; exit 1; }

# Worst paths of both layouts, each again on the other layout, the tables,
# and the path nets of both worst paths.
define trace_pair
	$(call trace_run,$(2),$(1)_1_2,)
	$(call trace_run,$(3),$(1)_1_3,)
	python3 checks/path_table.py $(SHIFT_DIR)/$(1)_1_2.txt --pins $(SHIFT_DIR)/$(1)_1_2.pins --nets $(SHIFT_DIR)/$(1)_1_2.nets $(4)
	python3 checks/path_table.py $(SHIFT_DIR)/$(1)_1_3.txt --pins $(SHIFT_DIR)/$(1)_1_3.pins --nets $(SHIFT_DIR)/$(1)_1_3.nets $(4)
	$(call trace_run,$(2),$(1)_1_3_path_on_1_2,$(SHIFT_DIR)/$(1)_1_3.pins)
	$(call trace_run,$(3),$(1)_1_2_path_on_1_3,$(SHIFT_DIR)/$(1)_1_2.pins)
	python3 checks/path_table.py $(SHIFT_DIR)/$(1)_1_3_path_on_1_2.txt $(SHIFT_DIR)/$(1)_1_3.txt \
	    --title "$(1), worst path of 1.3" >$(SHIFT_DIR)/$(1)_1_3_path.rst
	python3 checks/path_table.py $(SHIFT_DIR)/$(1)_1_2.txt $(SHIFT_DIR)/$(1)_1_2_path_on_1_3.txt \
	    --title "$(1), worst path of 1.2" >$(SHIFT_DIR)/$(1)_1_2_path.rst
	sort -u $(SHIFT_DIR)/$(1)_1_2.nets $(SHIFT_DIR)/$(1)_1_3.nets >$(SHIFT_DIR)/$(1).nets
endef

trace-shifts:
	@mkdir -p $(SHIFT_DIR)
	$(MAKE) --no-print-directory $(CHECK_LIBS)
	$(call trace_pair,forward_acs,$(call shift_tile,tile),$(call shift_tile,tile_eco),)
	python3 checks/net_compare.py --census --nets $(SHIFT_DIR)/forward_acs.nets \
	    --before $(SHIFT_FROM)/tile/final.def $(SHIFT_FROM)/tile/$(SHIFT_TILE_SPEF) \
	    --after $(SHIFT_FROM)/tile_eco/final.def $(SHIFT_FROM)/tile_eco/$(SHIFT_TILE_SPEF) >$(SHIFT_DIR)/forward_acs_nets.tsv
	python3 checks/path_table.py $(SHIFT_DIR)/forward_acs_1_3_path_on_1_2.txt $(SHIFT_DIR)/forward_acs_1_3.txt \
	    --changes $(SHIFT_DIR)/forward_acs_nets.tsv --title "forward_acs, worst path of 1.3" >$(SHIFT_DIR)/forward_acs_1_3_changes.rst
	python3 checks/path_table.py $(SHIFT_DIR)/forward_acs_1_2.txt $(SHIFT_DIR)/forward_acs_1_2_path_on_1_3.txt \
	    --changes $(SHIFT_DIR)/forward_acs_nets.tsv --title "forward_acs, worst path of 1.2" >$(SHIFT_DIR)/forward_acs_1_2_changes.rst
	$(call trace_pair,flat_outputs,$(call shift_flat,mlse_tile,mlse_top),$(call shift_flat,mlse_tile_eco,mlse_top_eco),)
	@echo "trace-shifts: tables and net comparisons in $(SHIFT_DIR)"

# The tile ECO run again on the 1.2 tile by its own script, with the layout
# written after each detailed route, and the nets of the forward paths
# compared route by route. It must end on the ECO's own layout, byte for
# byte, or the routes it shows are not those of the release.
SHIFT_ROUNDS_DIR = $(SHIFT_DIR)/eco_rounds

trace-shifts-eco-rounds:
	@test -s $(SHIFT_DIR)/forward_acs.nets || { echo "run make trace-shifts first"; exit 1; }
	rm -rf $(SHIFT_ROUNDS_DIR)
	mkdir -p $(SHIFT_ROUNDS_DIR)
	cd $(SHIFT_ROUNDS_DIR) && DESIGN=mlse_tile OUT=$(CURDIR)/$(SHIFT_ROUNDS_DIR) START=$(SHIFT_FROM)/tile/6_final.odb \
	    REGISTERS=$(SHIFT_FROM)/synth/mlse_tile/registers.txt ECO_NETLIST=$(SHIFT_FROM)/tile_eco/logic/netlist.v \
	    SDC_FUNC=$(CURDIR)/constraints/mlse_tile.func.sdc SDC_SHIFT=$(CURDIR)/constraints/mlse_tile.shift.sdc \
	    ECO_SCRIPT=$(CURDIR)/flow/tile_eco/eco.tcl $(ECO_PNR_RUN) $(CURDIR)/checks/eco_rounds.tcl >eco.log 2>&1 \
	    || { tail -30 $(SHIFT_ROUNDS_DIR)/eco.log; exit 1; }
	cmp $(SHIFT_ROUNDS_DIR)/5_3_eco.def $(SHIFT_FROM)/tile_eco/5_3_eco.def
	previous=$(SHIFT_FROM)/tile/final.def; \
	for route in $$(ls $(SHIFT_ROUNDS_DIR)/route_*.def | sort -V); do \
	    echo "== $$(basename $$previous) to $$(basename $$route)"; \
	    python3 checks/net_compare.py --census --nets $(SHIFT_DIR)/forward_acs.nets \
	        --before $$previous $(SHIFT_FROM)/tile/$(SHIFT_TILE_SPEF) --after $$route $(SHIFT_FROM)/tile/$(SHIFT_TILE_SPEF) \
	        | awk -F '\t' '$$1 == "census" || ($$2 != "same wires" && $$1 != "net") {print $$1, $$2, $$3, "to", $$4}' || exit 1; \
	    previous=$$route; \
	done >$(SHIFT_DIR)/forward_acs_rounds.txt
	python3 checks/net_compare.py --rounds $(SHIFT_FROM)/tile/final.def $$(ls $(SHIFT_ROUNDS_DIR)/route_*.def | sort -V) \
	    >>$(SHIFT_DIR)/forward_acs_rounds.txt
	cat $(SHIFT_DIR)/forward_acs_rounds.txt

.PHONY: trace-shifts trace-shifts-eco-rounds
