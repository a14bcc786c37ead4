# the merge unit test: cells and gates from the reference model, the unit
# beside its release 1.1 copy, in the simulator and in Verilator
MERGE := $(BUILD)/merge
MERGE_VECTORS := $(MERGE)/vectors
MERGE_BENCH := tests/merge/merge_tb.sv tests/merge/ojai_merge_release.v rtl/ojai_clock_gate.v $(SIM_MODELS)

.PHONY: merge-sim merge-sim-fails

$(MERGE_VECTORS)/cells.txt: tests/merge/merge_vectors.py model/ojai_model.py
	@mkdir -p $(MERGE)
	python3 tests/merge/merge_vectors.py --out $(MERGE_VECTORS) > $(MERGE)/vectors.log 2>&1 \
	    || { cat $(MERGE)/vectors.log; exit 1; }
	@cat $(MERGE)/vectors.log

# $(1) the unit's source, $(2) the folder of the logs and exit codes
define merge_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) merge_tb $(MERGE_BENCH) $(1) +vectors=$(MERGE_VECTORS) > $(2)/simulator.log 2>&1; \
	    echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) merge_tb --assert -Wno-fatal -Mdir $(abspath $(2))/verilator -o merge_tb $(MERGE_BENCH) $(1) \
	    && $(2)/verilator/merge_tb +vectors=$(MERGE_VECTORS); } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

merge-sim: $(MERGE_VECTORS)/cells.txt
	$(call merge_runs,rtl/ojai_merge.v,$(MERGE)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(MERGE)/rtl/$$run.log; echo "== $$run"; \
	    grep "^ERROR\|^cells \|^merge_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(MERGE)/rtl/$$run.exit)" != 0 ] || ! grep -q "^merge_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "merge-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# the beam chain also loads in the power stage, so the azimuth beam is lost
# under the shared shifter: the chain's assertion and the peak check must fail
merge-sim-fails: $(MERGE_VECTORS)/cells.txt
	@mkdir -p $(MERGE)/chain
	@sed -f tests/merge/chain_load.sed rtl/ojai_merge.v > $(MERGE)/chain/ojai_merge.v
	@! cmp -s rtl/ojai_merge.v $(MERGE)/chain/ojai_merge.v || { echo "chain fault not planted"; exit 1; }
	$(call merge_runs,$(MERGE)/chain/ojai_merge.v,$(MERGE)/chain/runs)
	@for run in simulator verilator; do \
	    log=$(MERGE)/chain/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(MERGE)/chain/runs/$$run.exit)" != 0 ] || { echo "$$run passed the chain fault"; exit 1; }; \
	    line=$$(grep -n "assert (!(add_valid || norm_valid" $(MERGE)/chain/ojai_merge.v | cut -d: -f1); \
	    grep -m 1 "ojai_merge.v:$$line" $$log || { tail -5 $$log; echo "$$run: the chain's assertion did not fail"; exit 1; }; done
	@grep -m 1 "^ERROR .* peak part" $(MERGE)/chain/runs/simulator.log \
	    || { echo "simulator found no wrong peak beam"; exit 1; }
	@grep -m 1 "merge_sim: FAIL" $(MERGE)/chain/runs/simulator.log || { echo "simulator gave no verdict"; exit 1; }
	@echo "the merge unit test fails on the chain fault, as it must"

# the peak fields load again in the cycle of peak_valid, so they change a
# cycle later, well inside the 16 cycles that the monopulse unit may read them
.PHONY: merge-hold-fails
merge-hold-fails: $(MERGE_VECTORS)/cells.txt
	@mkdir -p $(MERGE)/peak_reload
	@sed -f tests/merge/peak_reload.sed rtl/ojai_merge.v > $(MERGE)/peak_reload/ojai_merge.v
	@! cmp -s rtl/ojai_merge.v $(MERGE)/peak_reload/ojai_merge.v || { echo "peak reload not planted"; exit 1; }
	$(call merge_runs,$(MERGE)/peak_reload/ojai_merge.v,$(MERGE)/peak_reload/runs)
	@for run in simulator verilator; do \
	    log=$(MERGE)/peak_reload/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(MERGE)/peak_reload/runs/$$run.exit)" != 0 ] || { tail -5 $$log; echo "$$run passed the peak reload"; exit 1; }; \
	    grep -m 1 "^ERROR" $$log | grep "peak outputs changed within 16 cycles of peak_valid" \
	        || { tail -5 $$log; echo "$$run did not fail first on the hold"; exit 1; }; \
	    ! grep "^ERROR .*peak \(cell\|part\)\|differ from release" $$log | head -1 | grep . \
	        || { echo "$$run found wrong peak values, not only a broken hold"; exit 1; }; \
	    grep "merge_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; done
	@echo "the merge unit test fails when the peak fields change within 16 cycles of peak_valid, as it must"
