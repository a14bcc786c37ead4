# the whole block against release 2.2 under the same stimulus, report by
# report and table word by table word, in the simulator and in Verilator
LOCKSTEP := $(BUILD)/lockstep
LOCKSTEP_RELEASE := $(LOCKSTEP)/release
LOCKSTEP_BENCH := tests/lockstep/lockstep_tb.sv
LOCKSTEP_LINT := -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-UNOPTFLAT

.PHONY: lockstep-sim lockstep-sim-fails

# release 2.2 is the RTL of commit 03fbe1b. Its files are listed with their
# checksums in release_2_2.sha256, and a file that the main line has changed
# since is kept as it was in tests/lockstep/release_2_2, so that the test needs
# no history. Every other file is taken from rtl/ and must still match its
# checksum. Every module is renamed with the suffix _r22
LOCKSTEP_R22 := tests/lockstep/release_2_2
LOCKSTEP_SUMS := tests/lockstep/release_2_2.sha256
LOCKSTEP_KEPT := $(notdir $(wildcard $(LOCKSTEP_R22)/*.v))
LOCKSTEP_FILES := $(shell cut -d' ' -f3 $(LOCKSTEP_SUMS))

$(LOCKSTEP_RELEASE)/stamp: tests/lockstep/unit.mk $(LOCKSTEP_SUMS) $(wildcard $(LOCKSTEP_R22)/*.v) \
    $(addprefix rtl/,$(filter-out $(LOCKSTEP_KEPT),$(LOCKSTEP_FILES)))
	@rm -rf $(LOCKSTEP_RELEASE) && mkdir -p $(LOCKSTEP_RELEASE)
	@for file in $(LOCKSTEP_KEPT); do \
	    grep -q "  $$file$$" $(LOCKSTEP_SUMS) || { echo "$(LOCKSTEP_R22)/$$file is no release 2.2 file"; exit 1; }; done
	@while read sum file; do \
	    if [ -f $(LOCKSTEP_R22)/$$file ]; then source=$(LOCKSTEP_R22)/$$file; else source=rtl/$$file; fi; \
	    [ "$$(sha256sum < $$source | cut -d' ' -f1)" = $$sum ] || { \
	        echo "$$source differs from release 2.2; keep the file of commit 03fbe1b in $(LOCKSTEP_R22)"; exit 1; }; \
	    sed 's/\bojai_\([a-z0-9_]*\)\b/ojai_\1_r22/g' $$source > $(LOCKSTEP_RELEASE)/$$file || exit 1; \
	done < $(LOCKSTEP_SUMS)
	@echo "release 2.2: $(words $(LOCKSTEP_FILES)) files, kept here: $(or $(LOCKSTEP_KEPT),none)"
	@touch $@

# $(1) the main line's files, $(2) the folder of the logs and exit codes
define lockstep_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) lockstep_tb $(LOCKSTEP_BENCH) $(1) $(LOCKSTEP_RELEASE)/*.v $(SIM_MODELS) +period_ns=$(DSP_PERIOD_NS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) lockstep_tb --assert $(LOCKSTEP_LINT) -Mdir $(abspath $(2))/verilator -o lockstep_tb $(LOCKSTEP_BENCH) \
	    $(1) $(LOCKSTEP_RELEASE)/*.v $(SIM_MODELS) && $(2)/verilator/lockstep_tb +period_ns=$(DSP_PERIOD_NS); } \
	    > $(2)/verilator.log 2>&1; echo $$? > $(2)/verilator.exit
endef

# a third run gives the main line's map a longer latency, which changes the
# main line's timing and nothing else, so that a comparison that depends on
# timing shows up here and not on the first change of the main line's timing
LOCKSTEP_SKEW := 5

lockstep-sim: $(LOCKSTEP_RELEASE)/stamp
	$(call lockstep_runs,$(RTL_FILES),$(LOCKSTEP)/rtl)
	@$(RUN_UNIT_SIM) lockstep_tb $(LOCKSTEP_BENCH) $(RTL_FILES) $(LOCKSTEP_RELEASE)/*.v $(SIM_MODELS) \
	    +period_ns=$(DSP_PERIOD_NS) +skew=$(LOCKSTEP_SKEW) > $(LOCKSTEP)/rtl/skew.log 2>&1; echo $$? > $(LOCKSTEP)/rtl/skew.exit
	@failed=0; for run in simulator verilator skew; do \
	    log=$(LOCKSTEP)/rtl/$$run.log; echo "== $$run"; \
	    grep "^ERROR\|^scenario \|^lockstep_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(LOCKSTEP)/rtl/$$run.exit)" != 0 ] || ! grep -q "^lockstep_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "lockstep-sim: FAIL ($$failed of 3 runs)"; exit 1; }

# a faulty copy of one unit must give a report or table mismatch in both
# simulators. Arguments: $(1) the fault, a sed script in tests/lockstep,
# $(2) the unit's file
define lockstep_fault
	@mkdir -p $(LOCKSTEP)/$(1)
	@sed -f tests/lockstep/$(1).sed rtl/$(2) > $(LOCKSTEP)/$(1)/$(2)
	@! cmp -s rtl/$(2) $(LOCKSTEP)/$(1)/$(2) || { echo "$(1) not planted"; exit 1; }
	$(call lockstep_runs,$(filter-out rtl/$(2),$(RTL_FILES)) $(LOCKSTEP)/$(1)/$(2),$(LOCKSTEP)/$(1)/runs)
	@for run in simulator verilator; do \
	    log=$(LOCKSTEP)/$(1)/runs/$$run.log; echo "== $(1), $$run"; \
	    [ "$$(cat $(LOCKSTEP)/$(1)/runs/$$run.exit)" != 0 ] || { echo "$$run passed $(1)"; exit 1; }; \
	    grep -m 2 "^ERROR .* beat [01]: \|^ERROR .* table word " $$log \
	        || { tail -5 $$log; echo "$$run found no report or table mismatch"; exit 1; }; \
	    grep -m 1 "^lockstep_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; done
endef

# a snapshot port that passes the newer beat while the skid entry holds the
# older one, and a register unit without design review E4's hold, as in
# release 2.1
lockstep-sim-fails: $(LOCKSTEP_RELEASE)/stamp
	$(call lockstep_fault,skid_order,ojai_snap_port.v)
	$(call lockstep_fault,unheld_write,ojai_regs.v)
	@echo "the lockstep test fails on each fault, as it must"
