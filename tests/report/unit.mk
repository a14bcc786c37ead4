# the report unit against its release 1.1 copy, every output in every cycle,
# in the simulator and in Verilator
REPORT := $(BUILD)/report
REPORT_VECTORS := $(REPORT)/vectors
REPORT_BENCH := tests/report/report_tb.sv tests/report/ojai_report_r11.v rtl/ojai_clock_gate.v $(SIM_MODELS)

.PHONY: report-sim report-sim-fails

$(REPORT_VECTORS)/cycles.hex: tests/report/report_vectors.py model/ojai_model.py
	@mkdir -p $(REPORT)
	python3 tests/report/report_vectors.py --out $(REPORT_VECTORS) > $(REPORT)/vectors.log 2>&1 \
	    || { cat $(REPORT)/vectors.log; exit 1; }
	@cat $(REPORT)/vectors.log

# $(1) the unit's source, $(2) the folder of the logs and exit codes
define report_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) report_tb $(REPORT_BENCH) $(1) +vectors=$(REPORT_VECTORS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) report_tb -Mdir $(abspath $(2))/verilator -o report_tb $(REPORT_BENCH) $(1) \
	    && $(2)/verilator/report_tb +vectors=$(REPORT_VECTORS); } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

report-sim: $(REPORT_VECTORS)/cycles.hex
	$(call report_runs,rtl/ojai_report.v,$(REPORT)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(REPORT)/rtl/$$run.log; echo "== $$run"; \
	    grep "ERROR\|Error\|^run \|^occupancy \|^resets \|^report_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(REPORT)/rtl/$$run.exit)" != 0 ] || ! grep -q "^report_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "report-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# a first-beat store one place short must trip its room assertion, and the
# simulator, which runs on past it, must also see the port differ
REPORT_SHORT := $(REPORT)/short_store

report-sim-fails: $(REPORT_VECTORS)/cycles.hex
	@mkdir -p $(REPORT_SHORT)
	@sed -f tests/report/short_store.sed rtl/ojai_report.v > $(REPORT_SHORT)/ojai_report.v
	@! cmp -s rtl/ojai_report.v $(REPORT_SHORT)/ojai_report.v || { echo "short store not planted"; exit 1; }
	$(call report_runs,$(REPORT_SHORT)/ojai_report.v,$(REPORT_SHORT)/runs)
	@for run in simulator verilator; do \
	    log=$(REPORT_SHORT)/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(REPORT_SHORT)/runs/$$run.exit)" != 0 ] || { echo "$$run passed the short store"; exit 1; }; \
	    grep -q "first_store_room" $$log || { tail -5 $$log; echo "$$run tripped no first_store_room assertion"; exit 1; }; \
	    grep -m 1 -B 1 "first_store_room" $$log | grep -v "^- "; \
	done
	@grep -m 1 "^ERROR cycle .*rpt_data" $(REPORT_SHORT)/runs/simulator.log \
	    || { echo "simulator saw no rpt_data mismatch"; exit 1; }
	@grep "^report_sim: FAIL" $(REPORT_SHORT)/runs/simulator.log || { echo "simulator gave no verdict"; exit 1; }
	@echo "the report unit test fails on the short store, as it must"
