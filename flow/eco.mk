# RELEASE 1.3 SOURCES
# The 1.2 RTL, model and bench stay as they are. The scale is a patch in
# eco/, applied here to a copy, and every 1.3 step reads that copy.
ECO_SRC = $(BUILD)/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_FILES = $(sort $(wildcard eco/rtl/*.v eco/tb/*.sv))

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(wildcard model/*.sv tb/*.sv) $(ECO_PATCHES) $(ECO_FILES),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	cp -r rtl model tb $(ECO_SRC)/
	$(if $(wildcard eco/rtl/*.v),cp eco/rtl/*.v $(ECO_SRC)/rtl/)
	$(if $(wildcard eco/tb/*.sv),cp eco/tb/*.sv $(ECO_SRC)/tb/)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s <$$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/applied

.PHONY: eco-sources

# SCALE TABLE STREAM
# The samples and writes of the bench's scale_table run are planned with the
# patched model ahead of the run and committed. scale-table writes the file
# again, and check-scale-table fails if the committed file differs from what
# the generator writes now.
SCALE_TABLE = tests/cases/scale_table.hex
SCALE_TABLE_DIR = $(BUILD)/scale_table
SCALE_TABLE_SOURCES = $(ECO_SRC)/model/mlse_model.sv tests/cases/scale_table_stream.sv
scale_table_stream = $(SIM_RUN) --top scale_table_stream $(SCALE_TABLE_SOURCES) +out=$(1) >$(SCALE_TABLE_DIR)/generate.log 2>&1 \
                     || { tail -20 $(SCALE_TABLE_DIR)/generate.log; exit 1; }

scale-table check-scale-table: SIM_THREADS = 1

scale-table: $(ECO_SRC)/applied
	@mkdir -p $(SCALE_TABLE_DIR)
	$(call scale_table_stream,$(SCALE_TABLE))

check-scale-table: $(ECO_SRC)/applied
	@mkdir -p $(SCALE_TABLE_DIR)
	rm -f $(SCALE_TABLE_DIR)/scale_table.hex
	$(call scale_table_stream,$(SCALE_TABLE_DIR)/scale_table.hex)
	@cmp $(SCALE_TABLE) $(SCALE_TABLE_DIR)/scale_table.hex \
	|| { echo "$(SCALE_TABLE) differs from its generator's output (make scale-table writes it)"; exit 1; }
	@echo "$(SCALE_TABLE) equals its generator's output"

.PHONY: scale-table check-scale-table

# SYNTHESIS OF THE PATCHED RTL
# The whole patched tile, with the script and settings of the 1.2 tile. The
# equivalence check of the ECO configuration takes it as the resynthesized
# RTL, and its register record gives the names of the new flops.
ECO_RTL = $(sort $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL)) $(patsubst eco/rtl/%,$(ECO_SRC)/rtl/%,$(wildcard eco/rtl/*.v)))
ECO_SYNTH_TILE = $(BUILD)/eco/synth/mlse_tile

$(ECO_SYNTH_TILE)/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL) tools/synth.tcl tools/tools.mk constraints/mlse_tile.func.sdc,$(LIBS_SS))

$(ECO_SYNTH_TILE)/netlist.v: $(ECO_SYNTH_TILE)/inputs.sha
	$(SYNTH_RUN) mlse_tile constraints/mlse_tile.func.sdc $(ECO_SYNTH_TILE) $(ECO_RTL) >$(ECO_SYNTH_TILE)/synth.log 2>&1 \
	|| { tail -20 $(ECO_SYNTH_TILE)/synth.log; exit 1; }

synth-tile-eco: $(ECO_SYNTH_TILE)/netlist.v

.PHONY: synth-tile-eco

# TILE ECO
# The added logic is synthesized alone. The ECO script then edits a copy of
# the routed 1.2 tile, and the 1.2 final stage, extraction, GDS and views run
# on its result as they do on the 1.2 tile.
include tools/eco.mk

TILE_ECO_DIR = $(BUILD)/tile_eco
ECO_LOGIC = $(TILE_ECO_DIR)/logic
ECO_LOGIC_SOURCES = flow/tile_eco/scale_logic.v $(ECO_SRC)/rtl/llr_scale.v

$(ECO_LOGIC)/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_LOGIC_SOURCES) flow/tile_eco/scale_logic.sdc tools/synth_logic.tcl,$(LIBS_SS))

# Each new flop must take the instance name that the whole patched tile
# gives it, which sign-off's register checks follow.
$(ECO_LOGIC)/netlist.v: $(ECO_LOGIC)/inputs.sha $(ECO_SYNTH_TILE)/netlist.v
	$(SYNTH_LOGIC_RUN) scale_logic flow/tile_eco/scale_logic.sdc $(ECO_LOGIC) $(ECO_LOGIC_SOURCES) >$(ECO_LOGIC)/synth.log 2>&1 \
	|| { tail -20 $(ECO_LOGIC)/synth.log; exit 1; }
	awk -F '\t' '$$1 ~ /^u_llr_scale\./ {print $$1, $$2, $$3}' $(ECO_SYNTH_TILE)/registers.txt | sort >$(ECO_LOGIC)/flops_tile.txt
	awk -F '\t' '$$1 ~ /^u_llr_scale\./ {print $$1, $$2, $$3}' $(ECO_LOGIC)/registers.txt | sort >$(ECO_LOGIC)/flops.txt
	@diff $(ECO_LOGIC)/flops_tile.txt $(ECO_LOGIC)/flops.txt \
	|| { echo "the added flops are named otherwise than in the patched tile's synthesis"; rm -f $@; exit 1; }

synth-tile-eco-logic: $(ECO_LOGIC)/netlist.v

TILE_ECO_ENV = DESIGN=mlse_tile OUT=$(CURDIR)/$(TILE_ECO_DIR) START=$(CURDIR)/$(TILE_DIR)/6_final.odb \
               REGISTERS=$(CURDIR)/$(SYNTH_TILE)/registers.txt ECO_NETLIST=$(CURDIR)/$(ECO_LOGIC)/netlist.v \
               SDC_FUNC=$(CURDIR)/constraints/mlse_tile.func.sdc SDC_SHIFT=$(CURDIR)/constraints/mlse_tile.shift.sdc
eco_stage = cd $(TILE_ECO_DIR) && $(TILE_ECO_ENV) $(ECO_PNR_RUN) -log $(1).log $(CURDIR)/$(2) >$(1).out 2>&1 \
            || { tail -30 $(1).log; exit 1; }

$(TILE_ECO_DIR)/5_3_eco.sha: $(TILE_DIR)/6_final.sha $(ECO_LOGIC)/netlist.v FORCE | $(TILE_DIR)/6_final.odb
	$(call stamp,$< $(ECO_LOGIC)/netlist.v $(SYNTH_TILE)/registers.txt flow/tile_eco/eco.tcl constraints/mlse_tile.func.sdc,$(LIBS_SS) $(LIBS_FF) $(ECO_PNR_RUN))

$(TILE_ECO_DIR)/5_3_eco.odb: $(TILE_ECO_DIR)/5_3_eco.sha
	$(call eco_stage,eco,flow/tile_eco/eco.tcl)

$(TILE_ECO_DIR)/6_final.sha: $(TILE_ECO_DIR)/5_3_eco.sha FORCE | $(TILE_ECO_DIR)/5_3_eco.odb
	$(call stamp,$< flow/tile/final.tcl,)

$(TILE_ECO_DIR)/6_final.odb: $(TILE_ECO_DIR)/6_final.sha
	$(call eco_stage,final,flow/tile/final.tcl)

$(TILE_ECO_DIR)/final.def $(TILE_ECO_DIR)/final.v $(TILE_ECO_DIR)/mlse_tile.lef: $(TILE_ECO_DIR)/6_final.odb ;

$(TILE_ECO_DIR)/mlse_tile.spef: $(TILE_ECO_DIR)/6_final.odb flow/extract.tcl flow/via_resistance.tcl
	cd $(TILE_ECO_DIR) && DEF=final.def SPEF=mlse_tile.spef $(EXTRACT) >extract.log 2>&1 || { tail -20 extract.log; exit 1; }

$(TILE_ECO_DIR)/mlse_tile.gds: $(TILE_ECO_DIR)/6_final.odb flow/tile/stream_gds.py
	cd $(TILE_ECO_DIR) && $(PYTHON_EXE) $(CURDIR)/flow/tile/stream_gds.py final.def mlse_tile.gds >stream_gds.log 2>&1 \
	|| { tail -20 stream_gds.log; exit 1; }

$(TILE_ECO_DIR)/mlse_tile_%.lib: $(TILE_ECO_DIR)/6_final.odb $(TILE_ECO_DIR)/mlse_tile.spef flow/views.tcl flow/join_views.py
	cd $(TILE_ECO_DIR) && LEVEL=tile CORNER=$* DATABASE=6_final.odb PARASITICS=mlse_tile.spef $(TILE_ECO_ENV) \
	$(ECO_PNR_RUN) -log views_$*.log $(CURDIR)/flow/views.tcl >views_$*.out 2>&1 || { tail -30 views_$*.log; exit 1; }
	cd $(TILE_ECO_DIR) && python3 $(CURDIR)/flow/join_views.py mlse_tile_$*.derated.lib mlse_tile_$*.plain.lib mlse_tile_$*.lib

# The ECO keeps the tile's pins, their order and its outline, so its
# abstract must differ from that of 1.2 in obstructions at most.
$(TILE_ECO_DIR)/pins.txt: $(TILE_ECO_DIR)/mlse_tile.lef $(TILE_DIR)/mlse_tile.lef
	sed -n '/^ *OBS/,/^ *END$$/!p' $(TILE_DIR)/mlse_tile.lef >$(TILE_ECO_DIR)/pins_1_2.txt
	sed -n '/^ *OBS/,/^ *END$$/!p' $(TILE_ECO_DIR)/mlse_tile.lef >$@.new
	@diff -q $(TILE_ECO_DIR)/pins_1_2.txt $@.new >/dev/null || { echo "the ECO changed the tile's pins or outline"; exit 1; }
	mv $@.new $@

TILE_ECO_VIEWS = $(TILE_ECO_DIR)/mlse_tile.gds $(TILE_ECO_DIR)/mlse_tile.spef $(TILE_ECO_DIR)/pins.txt \
                 $(foreach corner,SS TT FF,$(TILE_ECO_DIR)/mlse_tile_$(corner).lib)

tile-eco: $(TILE_ECO_VIEWS)

# SIGN-OFF OF THE TILE ECO
signoff-tile-eco: $(TILE_ECO_VIEWS) $(ECO_SYNTH_TILE)/netlist.v
	$(SIGNOFF) run signoff/mlse_tile_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)

# The ECO'd tile's final netlist against the patched RTL, by the project's
# own proof. Only a proof passes; an undecided job fails.
equiv-tile-eco: $(TILE_ECO_DIR)/6_final.odb $(ECO_SRC)/applied
	$(EQUIV_RUN) $(CURDIR)/$(BUILD)/equiv/mlse_tile_eco $(CURDIR)/$(TILE_ECO_DIR)/final.v mlse_tile $(ECO_RTL)

# Worst setup slack and failing endpoints by path class of the ECO'd tile,
# on the router's extraction, into build/tile_eco/path_classes.txt.
path-classes-tile-eco: $(TILE_ECO_DIR)/6_final.odb
	cd $(TILE_ECO_DIR) && DATABASE=6_final.odb SPEF=mlse_tile.router.spef REPORT=path_classes SDC_FUNC=$(CURDIR)/constraints/mlse_tile.func.sdc \
	$(ECO_PNR_RUN) -log path_classes.log $(CURDIR)/flow/tile/path_classes.tcl >path_classes.out 2>&1 \
	|| { tail -20 path_classes.log; exit 1; }
	cat $(TILE_ECO_DIR)/path_classes.txt

# Every chain of the ECO'd tile shifted at 100 MHz through the kit's cell
# models, as check-scan-shift does for the 1.2 tile.
check-scan-shift-tile-eco: $(BUILD)/checks/cells/models.v $(BUILD)/checks/cells/physical.v $(TILE_ECO_DIR)/6_final.odb
	$(call run_check,scan_shift_tile_eco,$(SCAN_ENV) checks/scan_shift.sh $(TILE_ECO_DIR)/final.v,SCAN SHIFT PASS)

.PHONY: synth-tile-eco-logic tile-eco signoff-tile-eco equiv-tile-eco path-classes-tile-eco check-scan-shift-tile-eco
