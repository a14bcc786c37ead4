# the lane against its release 1.1 copy, every output in every cycle, and
# each product against the model, in the simulator and in Verilator
LANE := $(BUILD)/lane
LANE_VECTORS := $(LANE)/vectors
LANE_BENCH := tests/lane/lane_tb.sv tests/lane/ojai_lane_release.v rtl/ojai_clock_gate.v \
    rtl/ojai_sram_2p_512x32.v rtl/ojai_sram_2p_256x32.v $(SIM_MODELS)
# the kit's two-port memory model carries width warnings of its own
LANE_LINT := -Wno-WIDTHTRUNC

.PHONY: lane-sim lane-sim-fails

$(LANE_VECTORS)/cycles.hex: tests/lane/lane_vectors.py model/ojai_model.py
	@mkdir -p $(LANE)
	python3 tests/lane/lane_vectors.py --out $(LANE_VECTORS) > $(LANE)/vectors.log 2>&1 \
	    || { cat $(LANE)/vectors.log; exit 1; }
	@cat $(LANE)/vectors.log

# $(1) the unit's source, $(2) the folder of the logs and exit codes
define lane_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) lane_tb $(LANE_BENCH) $(1) +vectors=$(LANE_VECTORS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) lane_tb $(LANE_LINT) -Mdir $(abspath $(2))/verilator -o lane_tb $(LANE_BENCH) $(1) \
	    && $(2)/verilator/lane_tb +vectors=$(LANE_VECTORS); } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

lane-sim: $(LANE_VECTORS)/cycles.hex
	$(call lane_runs,rtl/ojai_lane.v,$(LANE)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(LANE)/rtl/$$run.log; echo "== $$run"; \
	    grep "ERROR\|Error\|^cycles \|^products \|^lane_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(LANE)/rtl/$$run.exit)" != 0 ] || ! grep -q "^lane_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "lane-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# k2 formed with the weight difference of the wrong sign spoils every
# imaginary part whose weights differ: both runs must see the products
# differ from release 1.1 and from the model
LANE_FAULT := $(LANE)/k2_sign

lane-sim-fails: $(LANE_VECTORS)/cycles.hex
	@mkdir -p $(LANE_FAULT)
	@sed -f tests/lane/k2_sign.sed rtl/ojai_lane.v > $(LANE_FAULT)/ojai_lane.v
	@! cmp -s rtl/ojai_lane.v $(LANE_FAULT)/ojai_lane.v || { echo "k2 sign fault not planted"; exit 1; }
	$(call lane_runs,$(LANE_FAULT)/ojai_lane.v,$(LANE_FAULT)/runs)
	@for run in simulator verilator; do \
	    log=$(LANE_FAULT)/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(LANE_FAULT)/runs/$$run.exit)" != 0 ] || { echo "$$run passed the k2 sign fault"; exit 1; }; \
	    grep -m 1 "^ERROR .*product_im .*differs from release 1.1" $$log || { tail -5 $$log; echo "$$run saw no lockstep mismatch"; exit 1; }; \
	    grep -m 1 "^ERROR .*, model " $$log || { tail -5 $$log; echo "$$run saw no model mismatch"; exit 1; }; \
	    grep -m 1 "^lane_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; \
	done
	@echo "the lane unit test fails on the k2 sign fault, as it must"
