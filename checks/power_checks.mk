# POWER MEASURE CHECKS
POWER_CHECK_DIR = $(BUILD)/power_checks
POWER_CHECK_THREADS = 4

.PHONY: equiv-rtl-fold equiv-rtl-fold-bad

# FOLDED RTL
# Release 1.3.1 as first written into rtl/. It is taken from the repository
# into the build, so the reference always matches that commit.
FOLD_COMMIT = 6026572
FOLD_DIR = $(POWER_CHECK_DIR)/fold
FOLD_RTL_DIR = $(FOLD_DIR)/folded/rtl

$(FOLD_RTL_DIR)/mlse_tile.v:
	rm -rf $(FOLD_DIR)/folded
	mkdir -p $(FOLD_DIR)/folded
	git archive $(FOLD_COMMIT) rtl | tar -x -C $(FOLD_DIR)/folded

fold_rtl = $(sort $(wildcard $(FOLD_RTL_DIR)/*.v))

# SEQUENTIAL PROOF AGAINST THE FOLDED RTL
# The tile of rtl/ is synthesized and proved against a reference of the
# folded RTL at the tile's outputs, with scan_en held at 0 and the scan
# outputs off both sides. Only a proof passes. An undecided job fails with its
# exit code.
fold_synth = FLOW_THREADS=$(POWER_CHECK_THREADS) \
             $(SYNTH_RUN) mlse_tile constraints/mlse_tile.func.sdc $(1) $(2) >$(1)/synth.log 2>&1 \
             || { tail -20 $(1)/synth.log; exit 1; }
fold_equiv = FLOW_THREADS=$(POWER_CHECK_THREADS) \
             $(EQUIV_RUN) $(CURDIR)/$(1) $(CURDIR)/$(2) mlse_tile $(addprefix $(CURDIR)/,$(fold_rtl))

$(FOLD_DIR)/current/inputs.sha: FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/mlse_tile.func.sdc,$(LIBS_SS))

$(FOLD_DIR)/current/netlist.v: $(FOLD_DIR)/current/inputs.sha
	$(call fold_synth,$(@D),$(RTL))

equiv-rtl-fold: $(FOLD_DIR)/current/netlist.v $(FOLD_RTL_DIR)/mlse_tile.v
	$(call fold_equiv,$(FOLD_DIR)/job,$(FOLD_DIR)/current/netlist.v)

# The same proof must fail on a copy of rtl/ with one changed enable that
# changes an output, or a pass would say little. Pending taps that keep their
# value through reset give other LLRs after it.
FOLD_FAULT = unreset:tap_control:pending_enable

$(FOLD_DIR)/bad/netlist.v: $(FOLD_DIR)/current/inputs.sha tests/cases/power_faults.sh
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	sh tests/cases/power_faults.sh $(FOLD_FAULT) $(@D)
	$(call fold_synth,$(@D),$(addprefix $(@D)/,$(RTL)))

equiv-rtl-fold-bad: $(FOLD_DIR)/bad/netlist.v $(FOLD_RTL_DIR)/mlse_tile.v
	@if $(call fold_equiv,$(FOLD_DIR)/job_bad,$(FOLD_DIR)/bad/netlist.v) >$(FOLD_DIR)/bad/run.log 2>&1; then \
	    echo "equiv-rtl-fold-bad: the copy with $(FOLD_FAULT) was proved"; exit 1; fi
	@grep 'not proved (exit 1)' $(FOLD_DIR)/bad/run.log || { tail -20 $(FOLD_DIR)/bad/run.log; exit 1; }

