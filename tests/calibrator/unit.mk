# the calibrator against its release 1.1 copy, cycle by cycle, under random
# and directed slots, passes, skips and resets, in the simulator and in Verilator
CALIBRATOR_LOCKSTEP := $(BUILD)/calibrator/lockstep
CALIBRATOR_LOCKSTEP_BENCH := tests/calibrator/calibrator_lockstep_tb.sv tests/calibrator/ojai_calibrator_release.v \
    rtl/ojai_clock_gate.v

.PHONY: calibrator-lockstep-sim calibrator-lockstep-sim-fails

# the benches leave open the pass_step output, which only the registers'
# write hold reads
calibrator-sim: VERILATE_CALIBRATOR += -Wno-PINMISSING
calibrator-lockstep-sim calibrator-lockstep-sim-fails: VERILATE_UNIT := $(subst --top-module,-Wno-PINMISSING --top-module,$(VERILATE_UNIT))

# $(1) the calibrator's source, $(2) the folder of the logs and exit codes
define calibrator_lockstep_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) calibrator_lockstep_tb $(CALIBRATOR_LOCKSTEP_BENCH) $(1) $(SIM_MODELS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) calibrator_lockstep_tb -Mdir $(abspath $(2))/verilator -o calibrator_lockstep_tb \
	    $(CALIBRATOR_LOCKSTEP_BENCH) $(1) $(SIM_MODELS) && $(2)/verilator/calibrator_lockstep_tb; } \
	    > $(2)/verilator.log 2>&1; echo $$? > $(2)/verilator.exit
endef

calibrator-lockstep-sim:
	$(call calibrator_lockstep_runs,rtl/ojai_calibrator.v,$(CALIBRATOR_LOCKSTEP)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(CALIBRATOR_LOCKSTEP)/rtl/$$run.log; echo "== $$run"; \
	    grep "^ERROR\|^passes \|^resets \|^calibrator_lockstep:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(CALIBRATOR_LOCKSTEP)/rtl/$$run.exit)" != 0 ] || ! grep -q "^calibrator_lockstep: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "calibrator-lockstep-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# a faulty copy must fail its assertion; $(1) the fault, a sed script in
# tests/calibrator, $(2) text of the assertion's first line
define calibrator_lockstep_fault
	@mkdir -p $(CALIBRATOR_LOCKSTEP)/$(1)
	@sed -f tests/calibrator/$(1).sed rtl/ojai_calibrator.v > $(CALIBRATOR_LOCKSTEP)/$(1)/ojai_calibrator.v
	@! cmp -s rtl/ojai_calibrator.v $(CALIBRATOR_LOCKSTEP)/$(1)/ojai_calibrator.v || { echo "$(1) not planted"; exit 1; }
	$(call calibrator_lockstep_runs,$(CALIBRATOR_LOCKSTEP)/$(1)/ojai_calibrator.v,$(CALIBRATOR_LOCKSTEP)/$(1)/runs)
	@line=$$(grep -n "$(2)" $(CALIBRATOR_LOCKSTEP)/$(1)/ojai_calibrator.v | cut -d: -f1); \
	[ -n "$$line" ] || { echo "$(1): no assertion on $(2) in the faulty copy"; exit 1; }; \
	for run in simulator verilator; do \
	    log=$(CALIBRATOR_LOCKSTEP)/$(1)/runs/$$run.log; echo "== $(1), $$run"; \
	    [ "$$(cat $(CALIBRATOR_LOCKSTEP)/$(1)/runs/$$run.exit)" != 0 ] || { echo "$$run passed $(1)"; exit 1; }; \
	    grep -m 1 "ojai_calibrator.v:$$line\b" $$log || { tail -5 $$log; echo "$$run did not fail the assertion on $(2)"; exit 1; }; \
	    grep -m 1 "^calibrator_lockstep: FAIL\|Aborting" $$log || { echo "$$run gave no verdict"; exit 1; }; done
endef

# stage 1 reloaded on the write load steps as well, so that stage 2 changes
# under the write load; and each other assertion on a fault of its own: a pass
# step that advances by two, and a table capture reloaded between the shears
calibrator-lockstep-sim-fails:
	$(call calibrator_lockstep_fault,stage1_reload,stage2_average ===)
	@grep -m 1 "lockstep mismatch in table access" $(CALIBRATOR_LOCKSTEP)/stage1_reload/runs/simulator.log \
	    || { echo "the simulator found no table mismatch"; exit 1; }
	$(call calibrator_lockstep_fault,step_skip,pass_step ===)
	$(call calibrator_lockstep_fault,capture_reload,coef_capture ===)
	@echo "the lockstep test fails on each fault, by its assertion, as it must"
