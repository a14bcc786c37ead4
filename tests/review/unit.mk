# the whole block against release 1.1 under the same stimulus, report by
# report and table word by table word, in the simulator and in Verilator
REVIEW := $(BUILD)/review
REVIEW_RELEASE := $(REVIEW)/release
REVIEW_BENCH := tests/review/review_tb.sv
REVIEW_LINT := -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-UNOPTFLAT

.PHONY: review-sim review-sim-fails

# release 1.1 with every module renamed, the weight former of release 3.1,
# whose skip fix is a deliberate change against release 1.1, and design review
# E4's patch, the other one. The RTL of release 1.1 (commit 2dd478a) is kept
# in tests/review/release_1_1, and release 3.1's in tests/release_3_1, so that
# the test needs no history
REVIEW_R11 := tests/review/release_1_1
REVIEW_WEIGHTS := tests/release_3_1/ojai_weight_former.v
$(REVIEW_RELEASE)/stamp: tests/review/unit.mk $(REVIEW_WEIGHTS) eco/e4_cal_write_hold.patch $(wildcard $(REVIEW_R11)/*.v)
	@rm -rf $(REVIEW_RELEASE) $(REVIEW)/release_src && mkdir -p $(REVIEW_RELEASE) $(REVIEW)/release_src/rtl
	@for file in $(notdir $(RTL_FILES)); do \
	    [ -f $(REVIEW_R11)/$$file ] || { echo "no release 1.1 copy of $$file"; exit 1; }; \
	    if [ $$file = ojai_weight_former.v ]; then cp $(REVIEW_WEIGHTS) $(REVIEW)/release_src/rtl/; \
	    else cp $(REVIEW_R11)/$$file $(REVIEW)/release_src/rtl/; fi || exit 1; done
	@patch -s -p1 -F0 --no-backup-if-mismatch -d $(REVIEW)/release_src < eco/e4_cal_write_hold.patch
	@for file in $(notdir $(RTL_FILES)); do \
	    sed 's/\bojai_\([a-z0-9_]*\)\b/ojai_\1_r11/g' $(REVIEW)/release_src/rtl/$$file > $(REVIEW_RELEASE)/$$file || exit 1; done
	@touch $@

# $(1) the design under review, $(2) the folder of the logs and exit codes,
# $(3) the bench
define review_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) review_tb $(3) $(1) $(REVIEW_RELEASE)/*.v $(SIM_MODELS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) review_tb --assert $(REVIEW_LINT) -Mdir $(abspath $(2))/verilator -o review_tb $(3) $(1) \
	    $(REVIEW_RELEASE)/*.v $(SIM_MODELS) && $(2)/verilator/review_tb; } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

review-sim: $(REVIEW_RELEASE)/stamp
	$(call review_runs,$(RTL_FILES),$(REVIEW)/rtl,$(REVIEW_BENCH))
	@failed=0; for run in simulator verilator; do \
	    log=$(REVIEW)/rtl/$$run.log; echo "== $$run"; \
	    grep "^ERROR\|^scenario \|^resets: \|^commits: \|^review_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(REVIEW)/rtl/$$run.exit)" != 0 ] || ! grep -q "^review_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "review-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# both runs of fault $(1) must fail, with a line that matches $(2)
define review_failed
	@for run in simulator verilator; do \
	    log=$(REVIEW)/$(1)/runs/$$run.log; echo "== $(1), $$run"; \
	    [ "$$(cat $(REVIEW)/$(1)/runs/$$run.exit)" != 0 ] || { echo "$$run passed $(1)"; exit 1; }; \
	    grep -m 2 "$(2)" $$log || { tail -5 $$log; echo "$$run did not fail on $(1) as expected"; exit 1; }; \
	    grep -m 1 "^review_sim: FAIL\|^Aborting" $$log || { echo "$$run gave no verdict"; exit 1; }; done
endef

# a faulty copy of one unit must give a report mismatch, or trip one of the
# unit's own assertions, unless another failure is named. Arguments:
# $(1) the fault, a sed script in tests/review, $(2) the unit's file,
# $(3) the failure to expect instead
define review_fault
	@mkdir -p $(REVIEW)/$(1)
	@sed -f tests/review/$(1).sed rtl/$(2) > $(REVIEW)/$(1)/$(2)
	@! cmp -s rtl/$(2) $(REVIEW)/$(1)/$(2) || { echo "$(1) not planted"; exit 1; }
	$(call review_runs,$(filter-out rtl/$(2),$(RTL_FILES)) $(REVIEW)/$(1)/$(2),$(REVIEW)/$(1)/runs,$(REVIEW_BENCH))
	$(call review_failed,$(1),$(or $(3),^ERROR .* report beat\|$(2):[0-9]*: Assertion failed\|$(2):[0-9]*: \[ProcAssertFail\]))
endef

# the elevation ratio scaled by the azimuth scale; a report store with two
# places for first beats, which overwrites one under back-pressure; a domain
# that clears as soon as rst_dsp_n falls and leaves reset two cycles early,
# as release 1.1's does; and a bench that lets a commit meet a prepared gate
review-sim-fails: $(REVIEW_RELEASE)/stamp
	$(call review_fault,scale_swap,ojai_monopulse.v)
	$(call review_fault,report_places,ojai_report.v)
	$(call review_fault,reset_at_once,ojai_reset_sync.v,^ERROR .* domain reset)
	@mkdir -p $(REVIEW)/commit_unheld
	@sed -f tests/review/commit_unheld.sed $(REVIEW_BENCH) > $(REVIEW)/commit_unheld/review_tb.sv
	@! cmp -s $(REVIEW_BENCH) $(REVIEW)/commit_unheld/review_tb.sv || { echo "commit_unheld not planted"; exit 1; }
	$(call review_runs,$(RTL_FILES),$(REVIEW)/commit_unheld/runs,$(REVIEW)/commit_unheld/review_tb.sv)
	$(call review_failed,commit_unheld,^ERROR .* met a prepared gate of release 1.1)
	@for run in simulator verilator; do grep -m 1 "^ERROR .* the design dropped its prepared gates" \
	    $(REVIEW)/commit_unheld/runs/$$run.log || { echo "$$run saw no gates dropped"; exit 1; }; done
	@echo "the review test fails on each fault, as it must"
