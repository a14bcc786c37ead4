# host commits to a track whose next gate is prepared but not requested, on the whole block
COMMIT_PREPARED := $(BUILD)/commit_prepared
COMMIT_PREPARED_VECTORS := $(COMMIT_PREPARED)/vectors
COMMIT_PREPARED_BENCH := tests/commit_prepared/commit_prepared_tb.sv
COMMIT_PREPARED_LINT := -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY -Wno-ZERODLY
COMMIT_PREPARED_CASES := case 1a|case 1b|case 2
COMMIT_PREPARED_RELEASE := tests/release_3_1
COMMIT_PREPARED_RELEASE_FILES := $(sort $(wildcard $(COMMIT_PREPARED_RELEASE)/*.v))

.PHONY: commit-prepared-sim commit-prepared-sim-fails

$(COMMIT_PREPARED_VECTORS)/case2.hex: tests/commit_prepared/commit_prepared_vectors.py model/ojai_model.py
	@rm -rf $(COMMIT_PREPARED_VECTORS) && mkdir -p $(COMMIT_PREPARED)
	python3 tests/commit_prepared/commit_prepared_vectors.py --out $(COMMIT_PREPARED_VECTORS) \
	    > $(COMMIT_PREPARED)/vectors.log 2>&1 || { cat $(COMMIT_PREPARED)/vectors.log; exit 1; }
	@cat $(COMMIT_PREPARED)/vectors.log

# $(1) the RTL, $(2) the folder of the logs and exit codes
define commit_prepared_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) commit_prepared_tb $(COMMIT_PREPARED_BENCH) $(1) $(SIM_MODELS) +vectors=$(COMMIT_PREPARED_VECTORS) \
	    +period_ns=$(DSP_PERIOD_NS) > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) commit_prepared_tb $(COMMIT_PREPARED_LINT) -Mdir $(abspath $(2))/verilator -o commit_prepared_tb \
	    $(COMMIT_PREPARED_BENCH) $(1) $(SIM_MODELS) \
	    && $(2)/verilator/commit_prepared_tb +vectors=$(COMMIT_PREPARED_VECTORS) +period_ns=$(DSP_PERIOD_NS); } \
	    > $(2)/verilator.log 2>&1; echo $$? > $(2)/verilator.exit
endef

commit-prepared-sim: $(COMMIT_PREPARED_VECTORS)/case2.hex
	$(call commit_prepared_runs,$(RTL_FILES),$(COMMIT_PREPARED)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(COMMIT_PREPARED)/rtl/$$run.log; echo "== $$run"; \
	    grep "^ERROR\|^setup:\|^case \|^commit_prepared_sim:" $$log || tail -5 $$log; \
	    passed=$$(grep -c "^\($(subst |,\|,$(COMMIT_PREPARED_CASES))\): .*: PASS$$" $$log); \
	    if [ "$$(cat $(COMMIT_PREPARED)/rtl/$$run.exit)" != 0 ] || ! grep -q "^commit_prepared_sim: PASS" $$log \
	        || [ $$passed -ne 3 ]; then \
	        echo "$$run: $$passed of 3 cases passed"; failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "commit_prepared_sim: FAIL ($$failed of 2 runs)"; exit 1; }
	@echo "commit_prepared_sim: PASS in the simulator and Verilator"

# release 3.1 requests track 20's prepared gate with the state from before the
# commit and drops its write-back. Each case must fail on that gate of track
# 20, its request word the old state's from the vectors, and on nothing else
commit-prepared-sim-fails: $(COMMIT_PREPARED_VECTORS)/case2.hex
	@[ $(words $(COMMIT_PREPARED_RELEASE_FILES)) -eq 23 ] \
	    && [ $$(grep -c '\.v$$' $(COMMIT_PREPARED_RELEASE)/checksums.sha256) -eq 23 ] \
	    || { echo "release 3.1 must be 23 files, each with its checksum"; exit 1; }
	@cd $(COMMIT_PREPARED_RELEASE) && sha256sum --quiet -c checksums.sha256 \
	    || { echo "release 3.1 checksums differ"; exit 1; }
	$(call commit_prepared_runs,$(COMMIT_PREPARED_RELEASE_FILES),$(COMMIT_PREPARED)/release_3_1)
	@for run in simulator verilator; do \
	    log=$(COMMIT_PREPARED)/release_3_1/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(COMMIT_PREPARED)/release_3_1/$$run.exit)" != 0 ] || { echo "$$run passed on release 3.1"; exit 1; }; \
	    grep "^commit_prepared_sim: FAIL" $$log || { tail -5 $$log; echo "$$run gave no verdict"; exit 1; }; \
	    for name in case1a case1b case2; do \
	        label=$$(echo $$name | sed 's/^case/case /'); \
	        stale=$$(tail -1 $(COMMIT_PREPARED_VECTORS)/$$name.hex | cut -c9-16); \
	        grep "^$$label: .*: FAIL" $$log || { echo "$$run: no failing verdict in $$label"; exit 1; }; \
	        grep -m 1 "^ERROR .*: $$label: request 2 of track 20\( beyond the expected gates\)\?: snap_req_data $$stale\b" \
	            $$log && grep -m 1 "^ERROR .*: $$label: report 2 of track 20\( beyond .*\| beat 0:\) .*(write-back dropped)$$" \
	            $$log || { echo "$$run: $$label did not request track 20 from the old state $$stale and drop its write-back"; \
	            exit 1; }; \
	    done; \
	    if grep "^ERROR" $$log \
	        | grep -v "^ERROR at [0-9.]* ns: case \(1a\|1b\|2\): \(request\|report\) [2-9] of track 20[ :]"; then \
	        echo "$$run failed outside track 20's gates after the commit"; exit 1; fi; done
	@echo "the prepared-gate commit test fails on release 3.1 in cases 1a, 1b and 2 alone, as it must"
