# the filter alone against the model and beside the release 1.1 unit: every
# write-back, report and completion of some 4,500 results, in the simulator
# and in Verilator with the unit's assertions on; results sent to a full
# queue must reach its assertion in Verilator's line coverage
FILTER := $(BUILD)/filter
FILTER_VECTORS := $(FILTER)/vectors
FILTER_BENCH := tests/filter/filter_tb.sv tests/filter/filter_harness.sv tests/filter/ojai_filter_release.v \
    rtl/ojai_clock_gate.v
# the gain register loads in every cycle of the update, so the elevation and
# Doppler products take the gains of later cycles
FILTER_FAULT := tests/filter/gains_follow.sed
# a full queue refuses a result even in the cycle that frees an entry, so the
# result is lost and the freed slot is read again
FILTER_FULL_FAULT := tests/filter/full_refused.sed

.PHONY: filter-sim filter-sim-fails filter-full-fails

$(FILTER_VECTORS)/updates.hex: tests/filter/filter_vectors.py model/ojai_model.py
	@mkdir -p $(FILTER)
	python3 tests/filter/filter_vectors.py --out $(FILTER_VECTORS) > $(FILTER)/vectors.log 2>&1 \
	    || { cat $(FILTER)/vectors.log; exit 1; }
	@cat $(FILTER)/vectors.log

# $(1) the filter's source, $(2) the folder of the logs, exit codes and
# Verilator's line coverage. A failed assertion does not stop the Verilator
# run, so that the faulty unit's mismatches show as well, and its exit code
# stays 0: the logs are searched
define filter_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) filter_tb $(FILTER_BENCH) $(1) $(SIM_MODELS) +vectors=$(FILTER_VECTORS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) filter_tb --assert --coverage-line -Mdir $(abspath $(2))/verilator -o filter_tb $(FILTER_BENCH) $(1) \
	    $(SIM_MODELS) && $(2)/verilator/filter_tb +vectors=$(FILTER_VECTORS) +verilator+error+limit+100000 \
	    +verilator+coverage+file+$(2)/coverage.dat; } \
	    > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

filter-sim: $(FILTER_VECTORS)/updates.hex
	$(call filter_runs,rtl/ojai_filter.v,$(FILTER)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(FILTER)/rtl/$$run.log; echo "== $$run"; \
	    grep "ERROR\|%Error\|^reports \|^full queue\|^filter_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(FILTER)/rtl/$$run.exit)" != 0 ] || ! grep -q "^filter_sim: PASS" $$log \
	        || grep -q "ERROR\|%Error" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "filter-sim: FAIL ($$failed of 2 runs)"; exit 1; }
	@verilator_coverage --annotate $(FILTER)/rtl/coverage --annotate-all $(FILTER)/rtl/coverage.dat \
	    > $(FILTER)/rtl/coverage.log 2>&1 || { cat $(FILTER)/rtl/coverage.log; exit 1; }
	@line=$$(grep -n "assert (pop);" rtl/ojai_filter.v | cut -d: -f1); \
	count=$$(grep "assert (pop);" $(FILTER)/rtl/coverage/ojai_filter.v | awk '{ print ($$1 ~ /^[0-9]+$$/) ? $$1 + 0 : 0 }'); \
	[ -n "$$line" ] && [ "$${count:-0}" -gt 0 ] \
	    || { echo "line coverage: the full queue's assertion in rtl/ojai_filter.v not reached"; exit 1; }; \
	echo "line coverage: rtl/ojai_filter.v line $$line, the full queue's assertion, reached $$count times"

# the faulty copy must trip the gain assertion and mismatch the model
filter-sim-fails: $(FILTER_VECTORS)/updates.hex
	@mkdir -p $(FILTER)/fault
	@sed -f $(FILTER_FAULT) rtl/ojai_filter.v > $(FILTER)/fault/ojai_filter.v
	@! cmp -s rtl/ojai_filter.v $(FILTER)/fault/ojai_filter.v || { echo "the fault changed nothing"; exit 1; }
	$(call filter_runs,$(FILTER)/fault/ojai_filter.v,$(FILTER)/fault/runs)
	@line=$$(grep -n 'assert (alpha_gain == $$past(alpha_a, 2)' $(FILTER)/fault/ojai_filter.v | cut -d: -f1); \
	[ -n "$$line" ] || { echo "no gain assertion in the faulty copy"; exit 1; }; \
	for run in simulator verilator; do \
	    log=$(FILTER)/fault/runs/$$run.log; echo "== $$run"; \
	    grep -m 1 "ojai_filter.v:$$line" $$log || { tail -5 $$log; echo "$$run did not trip the gain assertion"; exit 1; }; \
	    grep -m 2 "^ERROR unit .* result .* writes track .* word" $$log \
	        || { echo "$$run found no write-back that mismatches the model"; exit 1; }; \
	    grep "^filter_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; \
	    [ "$$(cat $(FILTER)/fault/runs/$$run.exit)" != 0 ] || { echo "$$run exits 0 on the faulty filter"; exit 1; }; done
	@echo "the filter unit test fails on gains that follow the register, as it must"

# the queue that refuses a result while full must lose it in both simulators,
# while the release unit beside it stays right
filter-full-fails: $(FILTER_VECTORS)/updates.hex
	@mkdir -p $(FILTER)/full_refused
	@sed -f $(FILTER_FULL_FAULT) rtl/ojai_filter.v > $(FILTER)/full_refused/ojai_filter.v
	@! cmp -s rtl/ojai_filter.v $(FILTER)/full_refused/ojai_filter.v || { echo "the fault changed nothing"; exit 1; }
	$(call filter_runs,$(FILTER)/full_refused/ojai_filter.v,$(FILTER)/full_refused/runs)
	@first=$$(awk '!/^\/\// && $$21 == 1 { print NR - 2; exit }' $(FILTER_VECTORS)/updates.hex); \
	[ -n "$$first" ] || { echo "no result is sent to a full queue"; exit 1; }; \
	for run in simulator verilator; do \
	    log=$(FILTER)/full_refused/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(FILTER)/full_refused/runs/$$run.exit)" != 0 ] || { tail -5 $$log; echo "$$run exits 0 on the faulty queue"; exit 1; }; \
	    grep -m 1 "^ERROR unit " $$log | grep "result $$first \(reads track\|writes track\|reports\)" \
	        || { tail -5 $$log; echo "$$run did not fail first on result $$first, the first sent to a full queue"; exit 1; }; \
	    grep "^full queue: " $$log || { echo "$$run reached no full queue"; exit 1; }; \
	    grep "^filter_sim: FAIL (.*, release unit 0," $$log || { echo "$$run gave no verdict, or failed the release unit"; exit 1; }; done
	@echo "the filter unit test fails on a queue that refuses a result while full, as it must"
