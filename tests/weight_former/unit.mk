# the weight former against its hold-mux copy, every output in every cycle,
# in the simulator and in Verilator
WEIGHT_FORMER := $(BUILD)/weight_former
WEIGHT_FORMER_VECTORS := $(WEIGHT_FORMER)/vectors
WEIGHT_FORMER_BENCH := tests/weight_former/weight_former_tb.sv tests/weight_former/ojai_weight_former_mux.v \
    rtl/ojai_clock_gate.v $(SIM_MODELS)

.PHONY: weight-former-sim weight-former-sim-fails

$(WEIGHT_FORMER_VECTORS)/cycles.hex: tests/weight_former/weight_former_vectors.py model/ojai_model.py
	@mkdir -p $(WEIGHT_FORMER)
	python3 tests/weight_former/weight_former_vectors.py --out $(WEIGHT_FORMER_VECTORS) > $(WEIGHT_FORMER)/vectors.log 2>&1 \
	    || { cat $(WEIGHT_FORMER)/vectors.log; exit 1; }
	@cat $(WEIGHT_FORMER)/vectors.log

# $(1) the unit's source, $(2) the folder of the logs and exit codes
define weight_former_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) weight_former_tb $(WEIGHT_FORMER_BENCH) $(1) +vectors=$(WEIGHT_FORMER_VECTORS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) weight_former_tb -Mdir $(abspath $(2))/verilator -o weight_former_tb $(WEIGHT_FORMER_BENCH) $(1) \
	    && $(2)/verilator/weight_former_tb +vectors=$(WEIGHT_FORMER_VECTORS); } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

weight-former-sim: $(WEIGHT_FORMER_VECTORS)/cycles.hex
	$(call weight_former_runs,rtl/ojai_weight_former.v,$(WEIGHT_FORMER)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(WEIGHT_FORMER)/rtl/$$run.log; echo "== $$run"; \
	    grep "ERROR\|Error\|^run \|^multiplies \|^resets \|^rewinds \|^weight_former_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(WEIGHT_FORMER)/rtl/$$run.exit)" != 0 ] || ! grep -q "^weight_former_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "weight-former-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# the steering capture's gate opened on odd channels as well must show as
# weight data mismatches in both runs, and a rewind that keeps the passes
# resolved ahead of the requested gates must fail the third rewind alone
WEIGHT_FORMER_FAULT := $(WEIGHT_FORMER)/steer_gate
WEIGHT_FORMER_PASSES := $(WEIGHT_FORMER)/rewind_passes

weight-former-sim-fails: $(WEIGHT_FORMER_VECTORS)/cycles.hex
	@mkdir -p $(WEIGHT_FORMER_FAULT)
	@sed -f tests/weight_former/steer_gate.sed rtl/ojai_weight_former.v > $(WEIGHT_FORMER_FAULT)/ojai_weight_former.v
	@! cmp -s rtl/ojai_weight_former.v $(WEIGHT_FORMER_FAULT)/ojai_weight_former.v || { echo "steering gate fault not planted"; exit 1; }
	$(call weight_former_runs,$(WEIGHT_FORMER_FAULT)/ojai_weight_former.v,$(WEIGHT_FORMER_FAULT)/runs)
	@for run in simulator verilator; do \
	    log=$(WEIGHT_FORMER_FAULT)/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(WEIGHT_FORMER_FAULT)/runs/$$run.exit)" != 0 ] || { echo "$$run passed the steering gate fault"; exit 1; }; \
	    grep -m 1 "^ERROR cycle .*weight_data" $$log || { tail -5 $$log; echo "$$run saw no weight_data mismatch"; exit 1; }; \
	    grep -m 1 "^weight_former_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; \
	done
	@mkdir -p $(WEIGHT_FORMER_PASSES)
	@sed -f tests/weight_former/rewind_passes.sed rtl/ojai_weight_former.v > $(WEIGHT_FORMER_PASSES)/ojai_weight_former.v
	@! cmp -s rtl/ojai_weight_former.v $(WEIGHT_FORMER_PASSES)/ojai_weight_former.v || { echo "rewind fault not planted"; exit 1; }
	$(call weight_former_runs,$(WEIGHT_FORMER_PASSES)/ojai_weight_former.v,$(WEIGHT_FORMER_PASSES)/runs)
	@for run in simulator verilator; do \
	    log=$(WEIGHT_FORMER_PASSES)/runs/$$run.log; echo "== rewind, $$run"; \
	    [ "$$(cat $(WEIGHT_FORMER_PASSES)/runs/$$run.exit)" != 0 ] || { echo "$$run passed the rewind fault"; exit 1; }; \
	    grep -m 2 "^ERROR cycle .*: rewind 3" $$log || { tail -5 $$log; echo "$$run saw no error at the third rewind"; exit 1; }; \
	    ! grep "^ERROR" $$log | grep -v ": rewind 3" || { echo "$$run failed elsewhere"; exit 1; }; \
	    grep -m 1 "^weight_former_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; \
	done
	@echo "the weight former unit test fails on the steering gate fault and on a rewind that keeps the passes resolved ahead, as it must"
