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
	    grep "ERROR\|Error\|^run \|^waits \|^resets \|^commits \|^model run \|^rewinds \|^rescans \|^sequencer_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(SEQUENCER)/rtl/$$run.exit)" != 0 ] || ! grep -q "^sequencer_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "sequencer-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# a copy with a fault in the drop of prepared gates must pass the comparison
# with release 1.1 and fail against the model with its own error, in both
# simulators. Arguments: $(1) the fault, a sed script in tests/sequencer,
# $(2) the error it must give
define sequencer_model_fault
	@mkdir -p $(SEQUENCER)/$(1)
	@sed -f tests/sequencer/$(1).sed rtl/ojai_sequencer.v > $(SEQUENCER)/$(1)/ojai_sequencer.v
	@! cmp -s rtl/ojai_sequencer.v $(SEQUENCER)/$(1)/ojai_sequencer.v || { echo "$(1) not planted"; exit 1; }
	$(call sequencer_runs,$(SEQUENCER)/$(1)/ojai_sequencer.v,$(SEQUENCER)/$(1)/runs)
	@for run in simulator verilator; do \
	    log=$(SEQUENCER)/$(1)/runs/$$run.log; echo "== $(1), $$run"; \
	    [ "$$(cat $(SEQUENCER)/$(1)/runs/$$run.exit)" != 0 ] || { echo "$$run passed $(1)"; exit 1; }; \
	    ! grep -m 1 "^ERROR cycle" $$log || { echo "$$run failed the comparison with release 1.1"; exit 1; }; \
	    grep -m 2 "^ERROR model cycle [0-9]*: $(2)" $$log || { tail -5 $$log; echo "$$run did not fail as $(1) must"; exit 1; }; \
	    grep -m 1 "^sequencer_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; done
endef

# a capture that waits on a commit leaves a stale state word in the read
# registers; the form assertion must trip, and the formed gate must differ.
# Then a drop that never ends, the dropped gates' credits kept, the scan
# restarted at the last dropped gate's track, and the scan not restarted at all
# (mutant 26 of the sign-off's second draw on release 3.2)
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
	$(call sequencer_model_fault,pending_kept,rewind 1)
	$(call sequencer_model_fault,credits_kept,credits)
	$(call sequencer_model_fault,rescan_last,state read of track)
	$(call sequencer_model_fault,mutant_rewind_scan,state read of track)
	@echo "the sequencer unit test fails on the capture wait and on four faults in the drop of prepared gates, as it must"
