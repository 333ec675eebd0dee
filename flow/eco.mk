# RELEASE 1.5.1 SOURCES
# The 1.5 RTL, model and bench stay as they are. The overrun clear is a
# patch in eco/, applied here to a copy, and every 1.5.1 step reads that copy.
ECO_SRC = $(BUILD)/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(wildcard model/*.sv tb/*.sv) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s <$$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/applied

# SYNTHESIS OF THE PATCHED TOP
# The patched top with the 1.5 top's script, settings and black box. The
# equivalence check of the ECO configuration takes it as the resynthesized RTL.
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_SYNTH_TOP = $(BUILD)/eco/synth/mlse_top

$(ECO_SYNTH_TOP)/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL) tools/synth.tcl tools/tools.mk constraints/mlse_top.func.sdc,$(LIBS_SS) TILES=$(TILES))

$(ECO_SYNTH_TOP)/netlist.v: $(ECO_SYNTH_TOP)/inputs.sha
	BLACKBOX=mlse_tile PARAMETERS=TILES=$(TILES) \
	$(SYNTH_RUN) mlse_top constraints/mlse_top.func.sdc $(ECO_SYNTH_TOP) $(ECO_RTL) >$(ECO_SYNTH_TOP)/synth.log 2>&1 \
	|| { tail -20 $(ECO_SYNTH_TOP)/synth.log; exit 1; }

synth-top-eco: $(ECO_SYNTH_TOP)/netlist.v

# CONTINUOUS INTEGRATION OF THE PATCHED BENCH
# The function groups of the ECO configuration. Its faults of the clear stand
# in for the mutant draw, to keep CI near 20 minutes.
ci-bench-top-eco: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/mlse_top_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,faults --out $(CI_DIR)/bench_top_eco

.PHONY: eco-sources synth-top-eco ci-bench-top-eco
