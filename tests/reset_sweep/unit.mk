# rst_dsp_n swept across table writes on the whole block: every table word
# must keep its old value or take the value of a write under way
RESET_SWEEP := $(BUILD)/reset_sweep
RESET_SWEEP_VECTORS := $(RESET_SWEEP)/vectors
RESET_SWEEP_BENCH := tests/reset_sweep/reset_sweep_tb.sv
RESET_SWEEP_ACTIVITIES := 6
# another set of RTL files, such as an earlier release's, may be named here
RESET_SWEEP_RTL ?= $(RTL_FILES)
RESET_SWEEP_CALIBRATOR = $(filter %/ojai_calibrator.v,$(RESET_SWEEP_RTL))
RESET_SWEEP_OTHERS = $(filter-out $(RESET_SWEEP_CALIBRATOR),$(RESET_SWEEP_RTL))
RESET_SWEEP_FAULTS := keep_running zero_in_reset

.PHONY: reset-sweep-sim reset-sweep-sim-fails

$(RESET_SWEEP_VECTORS)/host.hex: tests/reset_sweep/reset_sweep_vectors.py model/ojai_model.py
	@rm -rf $(RESET_SWEEP_VECTORS) && mkdir -p $(RESET_SWEEP)
	python3 tests/reset_sweep/reset_sweep_vectors.py --out $(RESET_SWEEP_VECTORS) > $(RESET_SWEEP)/vectors.log 2>&1 \
	    || { cat $(RESET_SWEEP)/vectors.log; exit 1; }
	@cat $(RESET_SWEEP)/vectors.log

# the whole block carries width warnings of its own and of the kit's models,
# the bench drives the bus with nonblocking assignments from its tasks, and a
# read of the baseline's images by cycle is taken for a side effect
RESET_SWEEP_LINT := -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY -Wno-ZERODLY -Wno-SIDEEFFECT

# $(1) the RTL, $(2) the folder of the logs and exit codes, $(3) plusargs of
# the Verilator run
define reset_sweep_run
	@rm -rf $(2) && mkdir -p $(2)
	@start=$$(date +%s); $(RUN_UNIT_SIM) reset_sweep_tb $(RESET_SWEEP_BENCH) $(1) $(SIM_MODELS) +vectors=$(RESET_SWEEP_VECTORS) \
	    +period_ns=$(DSP_PERIOD_NS) > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit; \
	    echo "$(2): simulator in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); { $(VERILATE_UNIT) reset_sweep_tb $(RESET_SWEEP_LINT) -Mdir $(abspath $(2))/verilator -o reset_sweep_tb \
	    $(RESET_SWEEP_BENCH) $(1) $(SIM_MODELS) && $(2)/verilator/reset_sweep_tb +vectors=$(RESET_SWEEP_VECTORS) \
	    +period_ns=$(DSP_PERIOD_NS) $(3); } > $(2)/verilator.log 2>&1; echo $$? > $(2)/verilator.exit; \
	    echo "$(2): Verilator in $$(( $$(date +%s) - start )) s"
endef

# each activity's placement and verdict, the first mismatches and the
# bench's own verdict
RESET_SWEEP_LINES := ^\(calibration pass\|filter write-backs\|host [a-z ]*\)\(, baseline\)\?: \|^reset_sweep_sim:

# four-state in the simulator, two-state in Verilator
reset-sweep-sim: $(RESET_SWEEP_VECTORS)/host.hex
	$(call reset_sweep_run,$(RESET_SWEEP_RTL),$(RESET_SWEEP)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(RESET_SWEEP)/rtl/$$run.log; echo "== $$run"; \
	    grep -m 20 "^ERROR\|%Error" $$log; grep "$(RESET_SWEEP_LINES)" $$log || tail -5 $$log; \
	    passed=$$(grep -c "^[a-z -]*: [0-9]* runs, .*: PASS$$" $$log); \
	    if [ "$$(cat $(RESET_SWEEP)/rtl/$$run.exit)" != 0 ] || ! grep -q "^reset_sweep_sim: PASS" $$log \
	        || [ $$passed -ne $(RESET_SWEEP_ACTIVITIES) ]; then \
	        echo "$$run: $$passed of $(RESET_SWEEP_ACTIVITIES) activities passed"; failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "reset-sweep-sim: FAIL ($$failed of 2 runs)"; exit 1; }
	@echo "reset-sweep-sim: PASS"

# Verilator stops at the calibrator's first failed assertion, which the
# faults set off, and must go on to the bench's verdict
RESET_SWEEP_GO_ON := +verilator+error+limit+1000000

# A copy of the calibrator whose pass holds its step through the reset and
# carries on after it, and one that loads zero write-back data while rst_dsp_n
# is low, must each corrupt calibration words in the pass's sweep after clean
# baselines. The second shows only where the domain's clear waits for an edge
reset-sweep-sim-fails: $(RESET_SWEEP_VECTORS)/host.hex
	@[ -n "$(RESET_SWEEP_CALIBRATOR)" ] || { echo "no ojai_calibrator.v in the RTL"; exit 1; }
	@for fault in $(RESET_SWEEP_FAULTS); do mkdir -p $(RESET_SWEEP)/$$fault; \
	    sed -f tests/reset_sweep/$$fault.sed $(RESET_SWEEP_CALIBRATOR) > $(RESET_SWEEP)/$$fault/ojai_calibrator.v; \
	    ! cmp -s $(RESET_SWEEP_CALIBRATOR) $(RESET_SWEEP)/$$fault/ojai_calibrator.v || { echo "$$fault not planted"; exit 1; }; done
	$(call reset_sweep_run,$(RESET_SWEEP_OTHERS) $(RESET_SWEEP)/keep_running/ojai_calibrator.v,$(RESET_SWEEP)/keep_running/run,$(RESET_SWEEP_GO_ON))
	$(call reset_sweep_run,$(RESET_SWEEP_OTHERS) $(RESET_SWEEP)/zero_in_reset/ojai_calibrator.v,$(RESET_SWEEP)/zero_in_reset/run,$(RESET_SWEEP_GO_ON))
	@for fault in $(RESET_SWEEP_FAULTS); do for run in simulator verilator; do \
	    log=$(RESET_SWEEP)/$$fault/run/$$run.log; echo "== $$fault, $$run"; \
	    [ "$$(cat $(RESET_SWEEP)/$$fault/run/$$run.exit)" != 0 ] || { echo "$$fault passed in $$run"; exit 1; }; \
	    grep "^reset_sweep_sim: FAIL" $$log || { tail -5 $$log; echo "$$fault gave no verdict in $$run"; exit 1; }; \
	    grep -q "^calibration pass, baseline: step 0 at cycle" $$log && ! grep "^ERROR .*, baseline" $$log \
	        || { echo "$$fault failed before the sweep in $$run"; exit 1; }; \
	    grep -m 2 "^ERROR at [0-9.]* ns: calibration pass, reset .*: calibration word .*, got " $$log \
	        || { echo "$$fault corrupted no calibration word in the pass's sweep in $$run"; exit 1; }; \
	    grep "^calibration pass: .*: FAIL" $$log || { echo "$$fault: the pass's sweep did not fail in $$run"; exit 1; }; \
	    done; done
	@for run in simulator verilator; do \
	    grep -q "^ERROR at [0-9.]* ns: calibration pass, reset .*: calibration word .*, got 0000000000000000$$" \
	        $(RESET_SWEEP)/zero_in_reset/run/$$run.log || { echo "zero_in_reset wrote no zero word in $$run"; exit 1; }; done
	@echo "the reset sweep fails on a pass that carries on after the reset and on zero data written during it, as it must"
