# OVERRUN CLEAR, A METAL-ONLY ECO ON THE ROUTED 1.5 MACRO
# The ECO starts from the 1.5 macro that this build routed. The change
# table names every spare pin and functional pin that moves, the route stage
# routes only the nets that the table touches, with every other net held as
# it stands, and the final DEF is the 1.5 DEF with those nets spliced in. The
# tile is not changed: its views, GDS and sign-off are the 1.5 tile's.
TOP_ECO_DIR = $(BUILD)/top_eco
TOP_ECO_START = $(TOP_DIR)/final.def
ECO_TABLE = eco/overrun_clear.tsv

TOP_ECO_ENV = OUT=$(CURDIR)/$(TOP_ECO_DIR) TILE_LEF=$(CURDIR)/$(TILE_DIR)/mlse_tile.lef \
              TILE_LIB_SS=$(CURDIR)/$(TILE_DIR)/mlse_tile_SS.lib TILE_LIB_TT=$(CURDIR)/$(TILE_DIR)/mlse_tile_TT.lib \
              TILE_LIB_FF=$(CURDIR)/$(TILE_DIR)/mlse_tile_FF.lib \
              SDC_FUNC=$(CURDIR)/constraints/mlse_top.func.sdc SDC_SHIFT=$(CURDIR)/constraints/mlse_top.shift.sdc
eco_session = cd $(TOP_ECO_DIR) && $(TOP_ECO_ENV) $(1) $(PNR) -exit -no_splash -threads $(TOP_THREADS)

.PHONY: top-eco route-top-eco views-top-eco timing-top-eco timing-top-eco-flat signoff-top-eco checks-eco handoff-eco \
        handoff-eco-bad array-trial-eco picture-top-eco eco-levels clean-top-eco

# ROUTE
$(TOP_ECO_DIR)/route.sha: FORCE
	$(call stamp,$(TOP_ECO_START) $(ECO_TABLE) $(TILE_DIR)/mlse_tile.lef flow/top_eco/route.tcl,$(CELL_LEFS))

$(TOP_ECO_DIR)/route.def: $(TOP_ECO_DIR)/route.sha
	$(call need,$(TOP_ECO_START),build the 1.5 macro first (make top))
	$(call eco_session,START=$(CURDIR)/$(TOP_ECO_START) TABLE=$(CURDIR)/$(ECO_TABLE)) \
	$(CURDIR)/flow/top_eco/route.tcl >route.log 2>&1 || { tail -30 $(CURDIR)/$(TOP_ECO_DIR)/route.log; exit 1; }

route-top-eco: $(TOP_ECO_DIR)/route.def

# FINAL LAYOUT
# The spliced DEF, then the database, netlists and the router's DRC report
# written from it.
$(TOP_ECO_DIR)/final.def: $(TOP_ECO_DIR)/route.def flow/top_eco/splice_def.py
	python3 flow/top_eco/splice_def.py $(TOP_ECO_START) $< $(TOP_ECO_DIR)/touched_nets.txt $@

$(TOP_ECO_DIR)/final.odb: $(TOP_ECO_DIR)/final.def flow/top_eco/final.tcl flow/router_check.tcl $(ECO_TABLE)
	$(call eco_session,TABLE=$(CURDIR)/$(ECO_TABLE)) $(CURDIR)/flow/top_eco/final.tcl >final.log 2>&1 || { tail -30 $(CURDIR)/$(TOP_ECO_DIR)/final.log; exit 1; }

$(TOP_ECO_DIR)/final.v $(TOP_ECO_DIR)/final_pg.v: $(TOP_ECO_DIR)/final.odb ;


# PARASITICS AND GDS
$(TOP_ECO_DIR)/final.spef: $(TOP_ECO_DIR)/final.odb flow/extract.tcl flow/via_resistance.tcl
	cd $(TOP_ECO_DIR) && DEF=final.def SPEF=final.spef TILE_LEF=$(CURDIR)/$(TILE_DIR)/mlse_tile.lef $(EXTRACT) >extract.log 2>&1 \
	|| { tail -20 $(CURDIR)/$(TOP_ECO_DIR)/extract.log; exit 1; }

$(TOP_ECO_DIR)/mlse_top.gds: $(TOP_ECO_DIR)/final.odb flow/top/gds.py $(TILE_GDS)
	cd $(TOP_ECO_DIR) && DEF=final.def GDS=mlse_top.gds TILE_LEF=$(CURDIR)/$(TILE_DIR)/mlse_tile.lef TILE_GDS=$(CURDIR)/$(TILE_GDS) \
	CELL_GDS="$(CELL_GDS)" $(PYTHON_EXE) $(CURDIR)/flow/top/gds.py >gds.log 2>&1 || { tail -20 $(CURDIR)/$(TOP_ECO_DIR)/gds.log; exit 1; }

# The masks that change: every GDS layer on which a drawn shape differs from
# 1.5. It takes about five minutes.
$(TOP_ECO_DIR)/masks.txt: $(TOP_ECO_DIR)/mlse_top.gds $(TOP_DIR)/mlse_top.gds flow/top_eco/masks.py
	$(PYTHON_EXE) flow/top_eco/masks.py $(TOP_DIR)/mlse_top.gds $< >$@.new || { tail -5 $@.new; exit 1; }
	mv $@.new $@

# MACRO VIEWS
# By the 1.5 scripts, each corner in a session of its own.
TOP_ECO_VIEWS = $(TOP_ECO_DIR)/mlse_top.lef $(foreach corner,SS TT FF,$(TOP_ECO_DIR)/mlse_top_$(corner).lib) \
                $(foreach mode,func shift,$(TOP_ECO_DIR)/handoff_$(mode).sdc) $(TOP_ECO_DIR)/mlse_top.pins.csv

$(TOP_ECO_DIR)/views.sha: $(TOP_ECO_DIR)/final.odb $(TOP_ECO_DIR)/final.spef FORCE
	$(call stamp,$(TOP_ECO_DIR)/final.def $(TOP_ECO_DIR)/final.spef flow/views.tcl flow/join_views.py flow/top/views.tcl \
	        flow/top/handoff_sdc.tcl constraints/mlse_top.func.sdc constraints/mlse_top.shift.sdc $(TILE_LIBS),$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(TOP_ECO_DIR)/mlse_top.lef: $(TOP_ECO_DIR)/views.sha
	cd $(TOP_ECO_DIR) && DATABASE=final.odb DESIGN=mlse_top $(view_session) $(CURDIR)/flow/top/views.tcl >abstract.log 2>&1 \
	|| { tail -30 $(CURDIR)/$(TOP_ECO_DIR)/abstract.log; exit 1; }

$(TOP_ECO_DIR)/mlse_top_%.lib: $(TOP_ECO_DIR)/views.sha
	cd $(TOP_ECO_DIR) && LEVEL=top CORNER=$* DESIGN=mlse_top DATABASE=final.odb PARASITICS=final.spef $(TOP_ECO_ENV) \
	$(view_session) $(CURDIR)/flow/views.tcl >views_$*.log 2>&1 || { tail -30 $(CURDIR)/$(TOP_ECO_DIR)/views_$*.log; exit 1; }
	cd $(TOP_ECO_DIR) && python3 $(CURDIR)/flow/join_views.py mlse_top_$*.derated.lib mlse_top_$*.plain.lib mlse_top_$*.lib

$(TOP_ECO_DIR)/handoff_%.sdc: $(TOP_ECO_DIR)/views.sha
	cd $(TOP_ECO_DIR) && SDC=$(CURDIR)/constraints/mlse_top.$*.sdc HANDOFF_SDC=handoff_$*.sdc DATABASE=final.odb \
	PARASITICS=final.spef $(TOP_ECO_ENV) $(view_session) $(CURDIR)/flow/top/handoff_sdc.tcl >handoff_sdc_$*.log 2>&1 \
	|| { tail -30 $(CURDIR)/$(TOP_ECO_DIR)/handoff_sdc_$*.log; exit 1; }

$(TOP_ECO_DIR)/mlse_top.pins.csv: $(TOP_ECO_DIR)/mlse_top.lef flow/top/pin_list.py
	python3 flow/top/pin_list.py $< $@

views-top-eco: $(TOP_ECO_VIEWS)

# TIMING OF THE CHANGE
# The clear's path and the flag's scan enable in both modes, with the flow's
# own extraction, on the ECO and, by the same script, on the 1.5 macro.
TOP_ECO_BEFORE = $(TOP_ECO_DIR)/before
eco_timing = $(TOP_ECO_ENV) OUT=$(CURDIR)/$(1) MODE=$(2) SDC=$(CURDIR)/constraints/mlse_top.$(2).sdc \
             $(PNR) -exit -no_splash -threads $(TOP_THREADS) $(CURDIR)/flow/top_eco/timing.tcl >$(1)/timing_$(2).log 2>&1 \
             || { tail -20 $(1)/timing_$(2).log; exit 1; }

timing-top-eco: $(TOP_ECO_DIR)/final.spef $(TOP_DIR)/final.spef
	@mkdir -p $(TOP_ECO_BEFORE)
	ln -sf $(CURDIR)/$(TOP_DIR)/final.odb $(TOP_ECO_BEFORE)/final.odb
	ln -sf $(CURDIR)/$(TOP_DIR)/final.spef $(TOP_ECO_BEFORE)/final.spef
	$(foreach mode,func shift,$(call eco_timing,$(TOP_ECO_DIR),$(mode)) &&) true
	$(foreach mode,func shift,$(call eco_timing,$(TOP_ECO_BEFORE),$(mode)) &&) true
	grep -h -B1 -A1 'slack (' $(TOP_ECO_DIR)/timing_*.log $(TOP_ECO_BEFORE)/timing_*.log | grep -E 'slack|Startpoint|Endpoint' || true

# FLAT TIMING
# The 1.5 tile's netlist and parasitics in every copy, with every chain hop
# at SS setup and FF hold.
timing-top-eco-flat: $(TOP_ECO_DIR)/final.spef
	cd $(TOP_ECO_DIR) && $(TOP_ECO_ENV) TILE_NETLIST=$(CURDIR)/$(TILE_DIR)/final.v TILE_SPEF=$(CURDIR)/$(TILE_DIR)/mlse_tile.spef \
	$(PNR) -exit -no_splash -threads $(TOP_THREADS) $(CURDIR)/flow/top/flat_timing.tcl >flat_timing.log 2>&1 \
	|| { tail -30 $(CURDIR)/$(TOP_ECO_DIR)/flat_timing.log; exit 1; }

# PICTURE
# The strip's west half and the flag's area, the ECO's wires drawn over the
# 1.5 layout.
picture-top-eco: $(TOP_ECO_DIR)/final.odb
	cd $(TOP_ECO_DIR) && QT_QPA_PLATFORM=offscreen DEF=final.def TILE_LEF=$(CURDIR)/$(TILE_DIR)/mlse_tile.lef \
	NETS=touched_nets.txt PICTURE=$(CURDIR)/runs/mlse_top_eco_1_5_1.png openroad -exit -no_splash \
	$(CURDIR)/flow/top_eco/picture.tcl >picture.log 2>&1 || { tail -20 $(CURDIR)/$(TOP_ECO_DIR)/picture.log; exit 1; }

top-eco: $(TOP_ECO_DIR)/mlse_top.gds $(TOP_ECO_DIR)/masks.txt views-top-eco timing-top-eco-flat

# SIGN-OFF
signoff-top-eco: $(TOP_ECO_DIR)/mlse_top.gds $(TOP_ECO_DIR)/final.odb
	$(SIGNOFF) run signoff/mlse_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# OWN CHECKS
# The routed checks of 1.5, run again with the ECO'd macro in place of the
# 1.5 one, into a check folder of their own. The patched RTL goes through
# the reset simulation, and the ECO'd netlist through the scan shift. The
# ECO has no placement of its own, since the frozen check holds that of 1.5,
# so the placed-stage checks read its final DEF, and the 1.5 stage files
# that they name as prerequisites are taken as made (-o). The spare check
# reads the change table.
CHECK_ECO_DIR = $(BUILD)/checks_eco
TOP_ECO_RUN ?= $(SIGNOFF_DIR)/mlse_top_eco

checks-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory checks-routed CHECK_DIR=$(CHECK_ECO_DIR) \
	    -o $(TILE_DIR)/2_place_global.odb -o $(TOP_DIR)/3_place.odb \
	    RTL="$(ECO_RTL)" TOP_PLACED_DEF=$(TOP_ECO_DIR)/final.def TOP_FINAL_DEF=$(TOP_ECO_DIR)/final.def \
	    SCAN_TOP_NETLIST=$(TOP_ECO_DIR)/final.v TOP_VIEW='$(TOP_ECO_DIR)/mlse_top_$$(1).lib' \
	    FLAT_TOP_RUN=$(TOP_ECO_RUN) SPARES_TOP_DB=$(TOP_ECO_DIR)/final.odb SPARES_TOP_TABLE=$(ECO_TABLE) \
	    TOP_FLOW_SCRIPTS="$(TOP_FLOW_SCRIPTS) $(wildcard flow/top_eco/*.tcl)"

# HAND-OFF
# The 1.5 hand-off's files under the same names, the macro's from the ECO
# and the tile's from 1.5. The manifest names the release, the ECO, the
# spares that it uses, the masks that change and the verdicts of the tile,
# the 1.5 macro and the ECO'd macro.
HANDOFF_ECO_DIR = $(BUILD)/handoff_eco
HANDOFF_ECO_FILES = $(subst $(TOP_DIR)/,$(TOP_ECO_DIR)/,$(HANDOFF_FILES))
SIGNOFF_ECO_REPORTS = $(SIGNOFF_REPORTS) $(TOP_ECO_RUN)/report.json
ECO_NAME = overrun clear, a metal-only change on release 1.5
ECO_RELEASE = 1.5.1

handoff-eco: $(foreach file,$(HANDOFF_ECO_FILES),$(call handoff_source,$(file))) $(TOP_ECO_DIR)/masks.txt
	$(call need,$(SIGNOFF_ECO_REPORTS),run the three sign-off runs first)
	rm -rf $(HANDOFF_ECO_DIR).new
	mkdir -p $(HANDOFF_ECO_DIR).new
	$(foreach file,$(HANDOFF_ECO_FILES),cp $(call handoff_source,$(file)) $(HANDOFF_ECO_DIR).new/$(call handoff_name,$(file)) &&) true
	python3 flow/handoff_manifest.py --release $(ECO_RELEASE) --eco "$(ECO_NAME)" --spares $(ECO_TABLE) \
	    --masks $(TOP_ECO_DIR)/masks.txt $(HANDOFF_ECO_DIR).new/MANIFEST $(RUN) $(SIGNOFF_ECO_REPORTS)
	cd $(HANDOFF_ECO_DIR).new && sha256sum MANIFEST $(sort $(foreach file,$(HANDOFF_ECO_FILES),$(call handoff_name,$(file)))) >SHA256SUMS
	rm -rf $(HANDOFF_ECO_DIR)
	mv $(HANDOFF_ECO_DIR).new $(HANDOFF_ECO_DIR)
	@echo "hand-off $(ECO_RELEASE): $(words $(HANDOFF_ECO_FILES)) files and MANIFEST in $(HANDOFF_ECO_DIR), checksums in SHA256SUMS"

# ARRAY TRIAL
# The 1.5 trial and routed column on the 1.5.1 folder. A copy of that folder
# whose manifest lacks the ECO'd macro's verdict must fail the hand-off check.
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

# RELEASE 1.5.1 LEVELS
# After the 1.5 levels: the macro ECO, its sign-off run, the own checks and
# proofs on it, the hand-off, the array trial and the picture. As in the 1.5
# sign-off, a miss fails the target at its end, after the hand-off has been
# built, so that one call shows every miss.
eco-levels:
	@failed=""; \
	$(MAKE) --no-print-directory top-eco synth-top-eco timing-top-eco || exit 1; \
	$(MAKE) --no-print-directory signoff-top-eco || failed="$$failed mlse_top_eco"; \
	$(MAKE) --no-print-directory checks-eco equiv-top-eco-final equiv-top-eco-bad handoff-eco array-trial-eco handoff-eco-bad \
	    picture-top-eco || exit 1; \
	case " $$failed " in *" mlse_top_eco "*) ;; *) \
	    python3 -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')" \
	        $(TOP_ECO_RUN)/report.json || failed="$$failed mlse_top_eco";; esac; \
	if [ -n "$$failed" ]; then echo "make eco-levels: not signed off:$$failed"; exit 1; fi; \
	echo "make eco-levels: the ECO'd macro signed off, every own check passed"

clean-top-eco:
	rm -rf $(TOP_ECO_DIR)
