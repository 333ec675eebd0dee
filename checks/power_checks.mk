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
# The tile of rtl/ is synthesized and proved against the folded RTL at the
# tile's outputs, with scan_en held at 0 and the scan outputs off both sides.
# Each proof shows that every power-up of its netlist acts as some power-up of
# its reference. In one job the prover found no relation within its budget
# when the isolated buses and the new gates came together, so the proof goes
# in three steps. Step 1 is the folded RTL with the isolated sample, metric
# and tail stores, step 2 adds the gated tap sets, code copies and queue,
# and step 3 is rtl/ itself. Each netlist is proved against the one before,
# the first against the folded RTL, so rtl/'s netlist acts as the folded RTL
# does. That netlist is then proved against rtl/ too. Only a proof passes at
# every step. An undecided job fails with its exit code.
FOLD_STEP_1 = sample_store metric_store tail_store
FOLD_STEP_2 = $(FOLD_STEP_1) tap_control llr_scale tile_sequencer mlse_tile

fold_synth = FLOW_THREADS=$(POWER_CHECK_THREADS) \
             $(SYNTH_RUN) mlse_tile constraints/mlse_tile.func.sdc $(1) $(2) >$(1)/synth.log 2>&1 \
             || { tail -20 $(1)/synth.log; exit 1; }
fold_prove = FLOW_THREADS=$(POWER_CHECK_THREADS) $(EQUIV_RUN) $(CURDIR)/$(1) $(CURDIR)/$(2) mlse_tile $(addprefix $(CURDIR)/,$(3))

$(FOLD_DIR)/current/inputs.sha: FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/mlse_tile.func.sdc,$(LIBS_SS))

$(FOLD_DIR)/current/netlist.v: $(FOLD_DIR)/current/inputs.sha
	$(call fold_synth,$(@D),$(RTL))

$(FOLD_DIR)/step%/netlist.v: $(FOLD_DIR)/current/inputs.sha $(FOLD_RTL_DIR)/mlse_tile.v
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(fold_rtl) $(@D)/rtl/
	cp $(addprefix rtl/,$(addsuffix .v,$(FOLD_STEP_$*))) $(@D)/rtl/
	$(call fold_synth,$(@D),$(addprefix $(@D)/rtl/,$(notdir $(fold_rtl))))

FOLD_NETLISTS = $(FOLD_DIR)/step1/netlist.v $(FOLD_DIR)/step2/netlist.v $(FOLD_DIR)/current/netlist.v

equiv-rtl-fold: $(FOLD_NETLISTS) $(FOLD_RTL_DIR)/mlse_tile.v
	$(call fold_prove,$(FOLD_DIR)/step1/job,$(FOLD_DIR)/step1/netlist.v,$(fold_rtl))
	$(call fold_prove,$(FOLD_DIR)/step2/job,$(FOLD_DIR)/step2/netlist.v,$(FOLD_DIR)/step1/netlist.v)
	$(call fold_prove,$(FOLD_DIR)/current/job,$(FOLD_DIR)/current/netlist.v,$(FOLD_DIR)/step2/netlist.v)
	$(call fold_prove,$(FOLD_DIR)/own/job,$(FOLD_DIR)/current/netlist.v,$(RTL))
	@echo "equiv-rtl-fold: the netlist of rtl/ proved against the folded RTL in three steps, and against rtl/"

# The last step must fail on a copy of rtl/ with one changed enable that
# changes an output, or a pass would say little. Pending taps that keep their
# value through reset give other LLRs after it.
FOLD_FAULT = unreset:tap_control:pending_enable

$(FOLD_DIR)/bad/netlist.v: $(FOLD_DIR)/current/inputs.sha tests/cases/power_faults.sh
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	sh tests/cases/power_faults.sh $(FOLD_FAULT) $(@D)
	$(call fold_synth,$(@D),$(addprefix $(@D)/,$(RTL)))

equiv-rtl-fold-bad: $(FOLD_DIR)/bad/netlist.v $(FOLD_DIR)/step2/netlist.v
	@if $(call fold_prove,$(FOLD_DIR)/bad/job,$(FOLD_DIR)/bad/netlist.v,$(FOLD_DIR)/step2/netlist.v) \
	    >$(FOLD_DIR)/bad/run.log 2>&1; then echo "equiv-rtl-fold-bad: the copy with $(FOLD_FAULT) was proved"; exit 1; fi
	@grep 'not proved (exit 1)' $(FOLD_DIR)/bad/run.log || { tail -20 $(FOLD_DIR)/bad/run.log; exit 1; }

# ASSERTIONS ON THE POWER MEASURES
# The bench's runs with the project's assertions bound into every tile: each
# isolated bus is 0 without a write and carries the data with one, and each
# new gate is open exactly in the cycles with a load of its registers or a
# reset. A run passes on BENCH PASS with no assertion message, and the
# counts must show both sides of every condition in every tile.
POWER_ASSERT_DIR = $(POWER_CHECK_DIR)/assertions
POWER_ASSERT_RUNS = workload gaps config saturation overrun reset random scale scale_overlap scale_hold scale_reset scale_table
POWER_ASSERT_CHECKS = 35
POWER_BENCH = checks/icg_model.v model/mlse_model.sv tb/mlse_tb_pkg.sv tb/mlse_tb.sv checks/power_assertions.sv

.PHONY: check-power-assertions check-power-selftest

check-power-assertions: SIM_THREADS = $(POWER_CHECK_THREADS)
check-power-assertions:
	@mkdir -p $(POWER_ASSERT_DIR)
	@rm -f $(POWER_ASSERT_DIR)/*.log
	@failed=""; \
	for run in $(POWER_ASSERT_RUNS); do \
	    log=$(POWER_ASSERT_DIR)/$$run.log; \
	    $(SIM_RUN) $(RTL) $(POWER_BENCH) $$(test $$run = random && echo +test=random +seed=2 || echo +test=$$run) >$$log 2>&1 \
	    && grep -qx 'BENCH PASS' $$log && ! grep -q 'power check:' $$log \
	    || { failed="$$failed $$run"; grep -m 5 -E 'power check:|MISS|BENCH FAIL|rror' $$log; }; \
	done; \
	awk -v TILES=$(TILES) -v CHECKS=$(POWER_ASSERT_CHECKS) -f checks/power_counts.awk $(POWER_ASSERT_DIR)/*.log \
	    >$(POWER_ASSERT_DIR)/counts.txt || failed="$$failed counts"; \
	cat $(POWER_ASSERT_DIR)/counts.txt; \
	if [ -n "$$failed" ]; then echo "power assertions failed:$$failed"; exit 1; fi

# SELF-TEST ON CHANGED COPIES
# Each copy of rtl/ has one fault in the isolation or gate enables, and the
# workload run with the assertions must fail with the message of every check
# that the fault reaches (a % in the message stands for each instance). The
# last line of each says whether the bench alone saw the fault.
POWER_SELFTEST_DIR = $(POWER_CHECK_DIR)/selftest
POWER_ALL_TAPS = 0 1 2 3 4 5 6 7
POWER_ALL_BANKS = 0 1 2 3

define expect_power_failure
	@rm -rf $(POWER_SELFTEST_DIR)/$(1)
	@mkdir -p $(POWER_SELFTEST_DIR)/$(1)
	@cp -r rtl $(POWER_SELFTEST_DIR)/$(1)/rtl
	@sh tests/cases/power_faults.sh $(2) $(POWER_SELFTEST_DIR)/$(1) >$(POWER_SELFTEST_DIR)/$(1)/fault.log
	@if $(SIM_RUN) $(addprefix $(POWER_SELFTEST_DIR)/$(1)/,$(RTL)) $(POWER_BENCH) +test=workload \
	    >$(POWER_SELFTEST_DIR)/$(1)/run.log 2>&1; then echo "$(1): the assertions passed a bad copy"; exit 1; fi
	@for instance in $(4); do \
	    grep -q "$(subst %,$$instance,$(3))" $(POWER_SELFTEST_DIR)/$(1)/run.log \
	    || { tail -20 $(POWER_SELFTEST_DIR)/$(1)/run.log; echo "$(1): failed without '$(subst %,$$instance,$(3))'"; exit 1; }; \
	done
	@echo "$(1): fails as it should, bench: $$(grep -x -m 1 'BENCH PASS\|BENCH FAIL' $(POWER_SELFTEST_DIR)/$(1)/run.log || echo no verdict)"
endef

# The workload run alone never writes the scale code, so its counts must fail.
check-power-selftest: SIM_THREADS = $(POWER_CHECK_THREADS)
check-power-selftest: check-power-assertions
	$(call expect_failure,power_counts_workload,awk -v TILES=$(TILES) -v CHECKS=$(POWER_ASSERT_CHECKS) \
	-f checks/power_counts.awk $(POWER_ASSERT_DIR)/workload.log,pending code gate: no loads cycle in any run)
	$(call expect_power_failure,sample_bus,bus:sample_store,sample bus is not 0 without a write,-)
	$(call expect_power_failure,metric_bus,bus:metric_store,metric bus % is not 0 without a write,$(POWER_ALL_BANKS))
	$(call expect_power_failure,tail_bus,bus:tail_store,tail bus % is not 0 without a write,$(POWER_ALL_BANKS))
	$(call expect_power_failure,reversal_bus,bus:reversal_buffer,reversal bus % is not 0 without a write,$(POWER_ALL_BANKS))
	$(call expect_power_failure,sample_row_3,sample_row_3_missed,sample bus differs from the write data on a write,-)
	$(call expect_power_failure,metric_bank,bank:metric_store,metric bus % differs from the write data on a write,$(POWER_ALL_BANKS))
	$(call expect_power_failure,pending_open,open:tap_control:pending_enable,pending tap % gate is open without a load or reset,$(POWER_ALL_TAPS))
	$(call expect_power_failure,pending_unreset,unreset:tap_control:pending_enable,pending tap % gate is closed on a load or reset,$(POWER_ALL_TAPS))
	$(call expect_power_failure,captured_open,open:tap_control:captured_enable,captured set gate is open without a load or reset,-)
	$(call expect_power_failure,captured_unreset,unreset:tap_control:captured_enable,captured set gate is closed on a load or reset,-)
	$(call expect_power_failure,forward_h0_open,open:tap_control:forward_h0_enable,forward h0 gate is open without a load or reset,-)
	$(call expect_power_failure,forward_h0_unreset,unreset:tap_control:forward_h0_enable,forward h0 gate is closed on a load or reset,-)
	$(call expect_power_failure,forward_loop_open,open:tap_control:forward_loop_enable,forward loop taps gate is open without a load or reset,-)
	$(call expect_power_failure,forward_loop_unreset,unreset:tap_control:forward_loop_enable,forward loop taps gate is closed on a load or reset,-)
	$(call expect_power_failure,backward_h0_open,open:tap_control:backward_h0_enable,backward h0 gate is open without a load or reset,-)
	$(call expect_power_failure,backward_h0_unreset,unreset:tap_control:backward_h0_enable,backward h0 gate is closed on a load or reset,-)
	$(call expect_power_failure,pending_code_open,open:llr_scale:pending_copy_enable,pending code gate is open without a load or reset,-)
	$(call expect_power_failure,pending_code_unreset,unreset:llr_scale:pending_copy_enable,pending code gate is closed on a load or reset,-)
	$(call expect_power_failure,captured_code_open,open:llr_scale:captured_copy_enable,captured code gate is open without a load or reset,-)
	$(call expect_power_failure,captured_code_unreset,unreset:llr_scale:captured_copy_enable,captured code gate is closed on a load or reset,-)
	$(call expect_power_failure,forward_code_open,open:llr_scale:forward_copy_enable,forward code gate is open without a load or reset,-)
	$(call expect_power_failure,forward_code_unreset,unreset:llr_scale:forward_copy_enable,forward code gate is closed on a load or reset,-)
	$(call expect_power_failure,backward_code_open,open:llr_scale:backward_copy_enable,backward code gate is open without a load or reset,-)
	$(call expect_power_failure,backward_code_unreset,unreset:llr_scale:backward_copy_enable,backward code gate is closed on a load or reset,-)
	$(call expect_power_failure,llr_code_open,open:llr_scale:llr_copy_enable,LLR code gate is open without a load or reset,-)
	$(call expect_power_failure,llr_code_unreset,unreset:llr_scale:llr_copy_enable,LLR code gate is closed on a load or reset,-)
	$(call expect_power_failure,queue_entry_open,open:tile_sequencer:entry_enable,queue entry % gate is open without a load or reset,$(POWER_ALL_BANKS))
	$(call expect_power_failure,queue_entry_unreset,unreset:tile_sequencer:entry_enable,queue entry % gate is closed on a load or reset,$(POWER_ALL_BANKS))
	$(call expect_power_failure,queue_pointer_open,open:tile_sequencer:pointer_enable,queue pointer gate is open without a load or reset,-)
	$(call expect_power_failure,queue_pointer_unreset,unreset:tile_sequencer:pointer_enable,queue pointer gate is closed on a load or reset,-)
	$(call expect_power_failure,queue_release_missed,queue_release_missed,queue pointer gate is closed on a load or reset,-)
	@echo "POWER SELFTEST PASS"
