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

# the whole block in lockstep with release 3.0: both take the same inputs in
# every cycle, and every output is compared in every cycle, the data outputs
# whenever they are valid, then the tables
LOCKSTEP30 := $(BUILD)/lockstep30
LOCKSTEP30_RELEASE := $(LOCKSTEP30)/release
LOCKSTEP30_BENCH := tests/lockstep/lockstep30_tb.sv
LOCKSTEP30_SEED := 30
LOCKSTEP30_ARGS := +period_ns=$(DSP_PERIOD_NS) +seed=$(LOCKSTEP30_SEED)

.PHONY: lockstep30-sim lockstep30-sim-fails

# release 3.0 is the RTL of commit f15ec90, kept as release 2.2 is above:
# checksums in release_3_0.sha256, the files changed since in
# tests/lockstep/release_3_0, every module renamed with the suffix _r30
LOCKSTEP30_R30 := tests/lockstep/release_3_0
LOCKSTEP30_SUMS := tests/lockstep/release_3_0.sha256
LOCKSTEP30_KEPT := $(notdir $(wildcard $(LOCKSTEP30_R30)/*.v))
LOCKSTEP30_FILES := $(shell cut -d' ' -f3 $(LOCKSTEP30_SUMS))

$(LOCKSTEP30_RELEASE)/stamp: tests/lockstep/unit.mk $(LOCKSTEP30_SUMS) $(wildcard $(LOCKSTEP30_R30)/*.v) \
    $(addprefix rtl/,$(filter-out $(LOCKSTEP30_KEPT),$(LOCKSTEP30_FILES)))
	@rm -rf $(LOCKSTEP30_RELEASE) && mkdir -p $(LOCKSTEP30_RELEASE)
	@for file in $(LOCKSTEP30_KEPT); do \
	    grep -q "  $$file$$" $(LOCKSTEP30_SUMS) || { echo "$(LOCKSTEP30_R30)/$$file is no release 3.0 file"; exit 1; }; done
	@while read sum file; do \
	    if [ -f $(LOCKSTEP30_R30)/$$file ]; then source=$(LOCKSTEP30_R30)/$$file; else source=rtl/$$file; fi; \
	    [ -f $$source ] || { echo "$$source is missing; keep the file of commit f15ec90 in $(LOCKSTEP30_R30)"; exit 1; }; \
	    [ "$$(sha256sum < $$source | cut -d' ' -f1)" = $$sum ] || { \
	        echo "$$source differs from release 3.0; keep the file of commit f15ec90 in $(LOCKSTEP30_R30)"; exit 1; }; \
	    sed 's/\bojai_\([a-z0-9_]*\)\b/ojai_\1_r30/g' $$source > $(LOCKSTEP30_RELEASE)/$$file || exit 1; \
	done < $(LOCKSTEP30_SUMS)
	@echo "release 3.0: $(words $(LOCKSTEP30_FILES)) files, kept here: $(words $(LOCKSTEP30_KEPT))"
	@touch $@

# $(1) the main line's files, $(2) the folder of the logs and exit codes
define lockstep30_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) lockstep30_tb $(LOCKSTEP30_BENCH) $(1) $(LOCKSTEP30_RELEASE)/*.v $(SIM_MODELS) $(LOCKSTEP30_ARGS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) lockstep30_tb --assert $(LOCKSTEP_LINT) -Mdir $(abspath $(2))/verilator -o lockstep30_tb \
	    $(LOCKSTEP30_BENCH) $(1) $(LOCKSTEP30_RELEASE)/*.v $(SIM_MODELS) \
	    && $(2)/verilator/lockstep30_tb $(LOCKSTEP30_ARGS); } > $(2)/verilator.log 2>&1; echo $$? > $(2)/verilator.exit
endef

# a third run has the map answer every gate within 1 to 4 cycles, so that
# gates queue at the snapshot port behind each other
LOCKSTEP30_SHORT := +latency_low=1 +latency_high=4

lockstep30-sim: $(LOCKSTEP30_RELEASE)/stamp
	$(call lockstep30_runs,$(RTL_FILES),$(LOCKSTEP30)/rtl)
	@$(RUN_UNIT_SIM) lockstep30_tb $(LOCKSTEP30_BENCH) $(RTL_FILES) $(LOCKSTEP30_RELEASE)/*.v $(SIM_MODELS) \
	    $(LOCKSTEP30_ARGS) $(LOCKSTEP30_SHORT) > $(LOCKSTEP30)/rtl/short.log 2>&1; echo $$? > $(LOCKSTEP30)/rtl/short.exit
	@failed=0; for run in simulator verilator short; do \
	    log=$(LOCKSTEP30)/rtl/$$run.log; echo "== $$run"; \
	    grep "^ERROR\|^lockstep30_sim:\|^ports: \|^clk_dsp side: \|^gates: \|^host: \|^resets: \|^commits: \|^tables: " $$log \
	        || tail -5 $$log; \
	    if [ "$$(cat $(LOCKSTEP30)/rtl/$$run.exit)" != 0 ] || ! grep -q "^lockstep30_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "lockstep30_sim: FAIL ($$failed of 3 runs)"; exit 1; }
	@echo "lockstep30_sim: PASS"

# a faulty copy of one unit must give a mismatch at a port in both
# simulators. Arguments: $(1) the fault, a sed script in tests/lockstep,
# $(2) the unit's file, $(3) the port that must differ first
define lockstep30_fault
	@mkdir -p $(LOCKSTEP30)/$(1)
	@sed -f tests/lockstep/$(1).sed rtl/$(2) > $(LOCKSTEP30)/$(1)/$(2)
	@! cmp -s rtl/$(2) $(LOCKSTEP30)/$(1)/$(2) || { echo "$(1) not planted"; exit 1; }
	$(call lockstep30_runs,$(filter-out rtl/$(2),$(RTL_FILES)) $(LOCKSTEP30)/$(1)/$(2),$(LOCKSTEP30)/$(1)/runs)
	@for run in simulator verilator; do \
	    log=$(LOCKSTEP30)/$(1)/runs/$$run.log; echo "== $(1), $$run"; \
	    [ "$$(cat $(LOCKSTEP30)/$(1)/runs/$$run.exit)" != 0 ] || { echo "$$run passed $(1)"; exit 1; }; \
	    first=$$(grep -m 1 "^ERROR" $$log); echo "$$first"; \
	    echo "$$first" | grep -q "^ERROR at [0-9.]* ns: \(clk_dsp\|hclk\) cycle [0-9]*: $(3): " \
	        || { tail -5 $$log; echo "$$run did not fail first at $(3)"; exit 1; }; \
	    grep -m 1 "^lockstep30_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; done
endef

# the stamp must refuse a file of rtl/ that no longer matches its checksum:
# here ojai_sync.v against a list with its checksum changed
LOCKSTEP30_WRONG := $(LOCKSTEP30)/wrong_sums

# the first-beat store of the report unit loading through a clock gate whose
# enable comes one cycle late, a snapshot port whose snap_ready rises one
# cycle late, which delays beats and loses none, a bus slave that adds a wait
# state to every access that crosses to clk_dsp, and a domain reset that
# clears at once, as release 3.0's did. The middle two change timing alone,
# which the test against release 2.2 passes
lockstep30-sim-fails: $(LOCKSTEP30_RELEASE)/stamp
	@rm -rf $(LOCKSTEP30_WRONG) && mkdir -p $(LOCKSTEP30_WRONG)
	@awk 'BEGIN { OFS = "  " } $$2 == "ojai_sync.v" { $$1 = "0" } 1' $(LOCKSTEP30_SUMS) > $(LOCKSTEP30_WRONG)/sums
	@! cmp -s $(LOCKSTEP30_SUMS) $(LOCKSTEP30_WRONG)/sums || { echo "checksum not changed"; exit 1; }
	@if $(MAKE) --no-print-directory LOCKSTEP30_SUMS=$(LOCKSTEP30_WRONG)/sums LOCKSTEP30_RELEASE=$(LOCKSTEP30_WRONG)/release \
	    $(LOCKSTEP30_WRONG)/release/stamp > $(LOCKSTEP30_WRONG)/make.log 2>&1; then echo "stamp passed a changed file"; exit 1; fi
	@grep "^rtl/ojai_sync.v differs from release 3.0" $(LOCKSTEP30_WRONG)/make.log || { cat $(LOCKSTEP30_WRONG)/make.log; exit 1; }
	$(call lockstep30_fault,report_late_store,ojai_report.v,rpt_data)
	$(call lockstep30_fault,ready_late,ojai_snap_port.v,snap_ready)
	$(call lockstep30_fault,hready_late,ojai_ahb_slave.v,ahb_hreadyout)
	$(call lockstep30_fault,reset_at_once,ojai_reset_sync.v,domain reset)
	@echo "the lockstep test against release 3.0 fails on each fault, as it must"
