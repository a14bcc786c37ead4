# the monopulse unit alone against the model, in the simulator and in
# Verilator, and in lockstep with release 1.1's unit, kept in tests/ under
# the name monopulse_release
MONOPULSE := $(BUILD)/monopulse
MONOPULSE_VECTORS := $(MONOPULSE)/vectors
MONOPULSE_BENCH := tests/monopulse/monopulse_tb.sv tests/monopulse/monopulse_release.v rtl/ojai_clock_gate.v
MONOPULSE_FAULTS := $(MONOPULSE)/faults

.PHONY: monopulse-sim monopulse-sim-fails

$(MONOPULSE_VECTORS)/expected.hex: tests/monopulse/monopulse_vectors.py model/ojai_model.py
	@mkdir -p $(MONOPULSE)
	python3 tests/monopulse/monopulse_vectors.py --out $(MONOPULSE_VECTORS) > $(MONOPULSE)/vectors.log 2>&1 \
	    || { cat $(MONOPULSE)/vectors.log; exit 1; }
	@cat $(MONOPULSE)/vectors.log

# $(1) the unit's source, $(2) the folder of the logs and exit codes, $(3) plusargs
define monopulse_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) monopulse_tb $(MONOPULSE_BENCH) $(1) $(SIM_MODELS) +vectors=$(MONOPULSE_VECTORS) $(3) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) monopulse_tb -Mdir $(abspath $(2))/verilator -o monopulse_tb $(MONOPULSE_BENCH) $(1) \
	    $(SIM_MODELS) && $(2)/verilator/monopulse_tb +vectors=$(MONOPULSE_VECTORS) $(3); } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

monopulse-sim: $(MONOPULSE_VECTORS)/expected.hex
	$(call monopulse_runs,rtl/ojai_monopulse.v,$(MONOPULSE)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(MONOPULSE)/rtl/$$run.log; echo "== $$run"; \
	    grep -i "^ERROR\|^monopulse_sim:\|assert" $$log || tail -5 $$log; \
	    if [ "$$(cat $(MONOPULSE)/rtl/$$run.exit)" != 0 ] || ! grep -q "^monopulse_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "monopulse-sim: FAIL ($$failed of 2 runs)"; exit 1; }

define monopulse_plant
	@mkdir -p $(2)
	@sed -f $(1) rtl/ojai_monopulse.v > $(2)/ojai_monopulse.v
	@! cmp -s rtl/ojai_monopulse.v $(2)/ojai_monopulse.v || { echo "$(1) not planted"; exit 1; }
endef

# $(1) the unit's source, $(2) the assertion that must fail, $(3) the folder, $(4) plusargs
define monopulse_fails
	$(call monopulse_runs,$(1),$(3)/runs,$(4))
	@for run in simulator verilator; do \
	    log=$(3)/runs/$$run.log; echo "== $$run, $(notdir $(3))"; \
	    [ "$$(cat $(3)/runs/$$run.exit)" != 0 ] || { echo "$$run passed $(notdir $(3))"; exit 1; }; \
	    found=$$(grep -m 1 -B 1 "[.]$(2)\b" $$log); \
	    echo "$$found" | grep -qi "assertion" || { tail -5 $$log; echo "$$run: no $(2) failure"; exit 1; }; \
	    echo "$$found"; \
	    grep -m 2 "^ERROR at" $$log || true; done
endef

# the first elevation product late, so that the numerator in acc changes while the
# azimuth division runs; the multiplier and the divider double-booked; the
# divisor taken again at a discarded gate; a gate that meets a busy unit; more
# discarded gates than the unit can hold
monopulse-sim-fails: $(MONOPULSE_VECTORS)/expected.hex
	$(call monopulse_plant,tests/monopulse/late_elevation.sed,$(MONOPULSE_FAULTS)/late_elevation)
	$(call monopulse_fails,$(MONOPULSE_FAULTS)/late_elevation/ojai_monopulse.v,elevation_held,$(MONOPULSE_FAULTS)/late_elevation)
	@grep -q "^ERROR .*differs\|^ERROR .*expected" $(MONOPULSE_FAULTS)/late_elevation/runs/simulator.log \
	    || { echo "simulator: the late elevation product gave no wrong result"; exit 1; }
	$(call monopulse_plant,tests/monopulse/shared_multiplier.sed,$(MONOPULSE_FAULTS)/shared_multiplier)
	$(call monopulse_fails,$(MONOPULSE_FAULTS)/shared_multiplier/ojai_monopulse.v,multiplier_shared,$(MONOPULSE_FAULTS)/shared_multiplier)
	$(call monopulse_plant,tests/monopulse/shared_divider.sed,$(MONOPULSE_FAULTS)/shared_divider)
	$(call monopulse_fails,$(MONOPULSE_FAULTS)/shared_divider/ojai_monopulse.v,divider_shared,$(MONOPULSE_FAULTS)/shared_divider)
	$(call monopulse_plant,tests/monopulse/divisor_reload.sed,$(MONOPULSE_FAULTS)/divisor_reload)
	$(call monopulse_fails,$(MONOPULSE_FAULTS)/divisor_reload/ojai_monopulse.v,divisor_held,$(MONOPULSE_FAULTS)/divisor_reload)
	$(call monopulse_fails,rtl/ojai_monopulse.v,gate_spacing,$(MONOPULSE_FAULTS)/collide,+collide=100)
	$(call monopulse_fails,rtl/ojai_monopulse.v,pending_room,$(MONOPULSE_FAULTS)/burst,+burst=100)
	@echo "the monopulse unit test fails on every planted fault, each for its own reason"
