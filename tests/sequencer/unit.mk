# the sequencer against its release 1.1 copy, every output in every cycle,
# in the simulator and in Verilator
SEQUENCER := $(BUILD)/sequencer
SEQUENCER_VECTORS := $(SEQUENCER)/vectors
SEQUENCER_BENCH := tests/sequencer/sequencer_tb.sv tests/sequencer/ojai_sequencer_r11.v rtl/ojai_clock_gate.v $(SIM_MODELS)

.PHONY: sequencer-sim sequencer-sim-fails

$(SEQUENCER_VECTORS)/cycles.hex: tests/sequencer/sequencer_vectors.py model/ojai_model.py
	@mkdir -p $(SEQUENCER)
	python3 tests/sequencer/sequencer_vectors.py --out $(SEQUENCER_VECTORS) > $(SEQUENCER)/vectors.log 2>&1 \
	    || { cat $(SEQUENCER)/vectors.log; exit 1; }
	@cat $(SEQUENCER)/vectors.log

# $(1) the unit's source, $(2) the folder of the logs and exit codes
define sequencer_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) sequencer_tb $(SEQUENCER_BENCH) $(1) +vectors=$(SEQUENCER_VECTORS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) sequencer_tb -Mdir $(abspath $(2))/verilator -o sequencer_tb $(SEQUENCER_BENCH) $(1) \
	    && $(2)/verilator/sequencer_tb +vectors=$(SEQUENCER_VECTORS); } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

sequencer-sim: $(SEQUENCER_VECTORS)/cycles.hex
	$(call sequencer_runs,rtl/ojai_sequencer.v,$(SEQUENCER)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(SEQUENCER)/rtl/$$run.log; echo "== $$run"; \
	    grep "ERROR\|Error\|^run \|^waits \|^resets \|^sequencer_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(SEQUENCER)/rtl/$$run.exit)" != 0 ] || ! grep -q "^sequencer_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "sequencer-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# a capture that waits on a commit leaves a stale state word in the read
# registers; the form assertion must trip, and the formed gate must differ
SEQUENCER_WAIT := $(SEQUENCER)/capture_wait

sequencer-sim-fails: $(SEQUENCER_VECTORS)/cycles.hex
	@mkdir -p $(SEQUENCER_WAIT)
	@sed -f tests/sequencer/capture_wait.sed rtl/ojai_sequencer.v > $(SEQUENCER_WAIT)/ojai_sequencer.v
	@! cmp -s rtl/ojai_sequencer.v $(SEQUENCER_WAIT)/ojai_sequencer.v || { echo "capture wait not planted"; exit 1; }
	$(call sequencer_runs,$(SEQUENCER_WAIT)/ojai_sequencer.v,$(SEQUENCER_WAIT)/runs)
	@for run in simulator verilator; do \
	    log=$(SEQUENCER_WAIT)/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(SEQUENCER_WAIT)/runs/$$run.exit)" != 0 ] || { echo "$$run passed the capture wait"; exit 1; }; \
	    grep -q "form_after_capture" $$log || { tail -5 $$log; echo "$$run tripped no form_after_capture assertion"; exit 1; }; \
	    grep -m 1 -B 1 "form_after_capture" $$log | grep -v "^- "; \
	    grep -m 1 "^ERROR cycle .*formed bin" $$log || { echo "$$run saw no wrong bin formed"; exit 1; }; \
	done
	@grep "^sequencer_sim: FAIL" $(SEQUENCER_WAIT)/runs/simulator.log || { echo "simulator gave no verdict"; exit 1; }
	@echo "the sequencer unit test fails on the capture wait, as it must"
