# the accumulator against its release 1.1 copy, every output in every cycle,
# and each whole cell against the model, in the simulator and in Verilator
ACCUMULATE := $(BUILD)/accumulate
ACCUMULATE_VECTORS := $(ACCUMULATE)/vectors
ACCUMULATE_BENCH := tests/accumulate/accumulate_tb.sv tests/accumulate/ojai_accumulate_release.v \
    rtl/ojai_clock_gate.v $(SIM_MODELS)

.PHONY: accumulate-sim accumulate-sim-fails

$(ACCUMULATE_VECTORS)/cycles.txt: tests/accumulate/accumulate_vectors.py model/ojai_model.py
	@mkdir -p $(ACCUMULATE)
	python3 tests/accumulate/accumulate_vectors.py --out $(ACCUMULATE_VECTORS) > $(ACCUMULATE)/vectors.log 2>&1 \
	    || { cat $(ACCUMULATE)/vectors.log; exit 1; }
	@cat $(ACCUMULATE)/vectors.log

# $(1) the unit's source, $(2) the folder of the logs and exit codes
define accumulate_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) accumulate_tb $(ACCUMULATE_BENCH) $(1) +vectors=$(ACCUMULATE_VECTORS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) accumulate_tb -Mdir $(abspath $(2))/verilator -o accumulate_tb $(ACCUMULATE_BENCH) $(1) \
	    && $(2)/verilator/accumulate_tb +vectors=$(ACCUMULATE_VECTORS); } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

accumulate-sim: $(ACCUMULATE_VECTORS)/cycles.txt
	$(call accumulate_runs,rtl/ojai_accumulate.v,$(ACCUMULATE)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(ACCUMULATE)/rtl/$$run.log; echo "== $$run"; \
	    grep "ERROR\|Error\|^cycles \|^accumulate_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(ACCUMULATE)/rtl/$$run.exit)" != 0 ] || ! grep -q "^accumulate_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "accumulate-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# a gate that opens on calibration products adds them to the beams: both
# runs must see the sums differ from release 1.1 and from the model
ACCUMULATE_CAL := $(ACCUMULATE)/cal_gate

accumulate-sim-fails: $(ACCUMULATE_VECTORS)/cycles.txt
	@mkdir -p $(ACCUMULATE_CAL)
	@sed -f tests/accumulate/cal_gate.sed rtl/ojai_accumulate.v > $(ACCUMULATE_CAL)/ojai_accumulate.v
	@! cmp -s rtl/ojai_accumulate.v $(ACCUMULATE_CAL)/ojai_accumulate.v || { echo "cal gate fault not planted"; exit 1; }
	$(call accumulate_runs,$(ACCUMULATE_CAL)/ojai_accumulate.v,$(ACCUMULATE_CAL)/runs)
	@for run in simulator verilator; do \
	    log=$(ACCUMULATE_CAL)/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(ACCUMULATE_CAL)/runs/$$run.exit)" != 0 ] || { echo "$$run passed the cal gate fault"; exit 1; }; \
	    grep -m 1 "^ERROR .*differs from release 1.1" $$log || { tail -5 $$log; echo "$$run saw no lockstep mismatch"; exit 1; }; \
	    grep -m 1 "^ERROR .*, model " $$log || { tail -5 $$log; echo "$$run saw no model mismatch"; exit 1; }; \
	    grep -m 1 "accumulate_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; \
	done
	@echo "the accumulate unit test fails on the cal gate fault, as it must"
