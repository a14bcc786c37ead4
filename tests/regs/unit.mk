# the register unit against its hold-mux copy, every output in every cycle,
# in the simulator and in Verilator
REGS := $(BUILD)/regs
REGS_VECTORS := $(REGS)/vectors
REGS_BENCH := tests/regs/regs_tb.sv tests/regs/ojai_regs_mux.v rtl/ojai_clock_gate.v $(SIM_MODELS)

.PHONY: regs-sim regs-sim-fails

$(REGS_VECTORS)/cycles.hex: tests/regs/regs_vectors.py model/ojai_model.py
	@mkdir -p $(REGS)
	python3 tests/regs/regs_vectors.py --out $(REGS_VECTORS) > $(REGS)/vectors.log 2>&1 \
	    || { cat $(REGS)/vectors.log; exit 1; }
	@cat $(REGS)/vectors.log

# $(1) the unit's source, $(2) the folder of the logs and exit codes, $(3)
# defines of the bench
define regs_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) regs_tb $(3) $(REGS_BENCH) $(1) +vectors=$(REGS_VECTORS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) regs_tb $(3) -Mdir $(abspath $(2))/verilator -o regs_tb $(REGS_BENCH) $(1) \
	    && $(2)/verilator/regs_tb +vectors=$(REGS_VECTORS); } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

regs-sim: $(REGS_VECTORS)/cycles.hex
	$(call regs_runs,rtl/ojai_regs.v,$(REGS)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(REGS)/rtl/$$run.log; echo "== $$run"; \
	    grep "ERROR\|Error\|^run \|^writes: \|^resets \|^held \|^regs_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(REGS)/rtl/$$run.exit)" != 0 ] || ! grep -q "^regs_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "regs-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# the filter gain's gate opened on the angle scale's writes must show as
# alpha and beta mismatches in both runs
REGS_FAULT := $(REGS)/gain_gate

regs-sim-fails: $(REGS_VECTORS)/cycles.hex
	@mkdir -p $(REGS_FAULT)
	@sed -f tests/regs/gain_gate.sed rtl/ojai_regs.v > $(REGS_FAULT)/ojai_regs.v
	@! cmp -s rtl/ojai_regs.v $(REGS_FAULT)/ojai_regs.v || { echo "gain gate fault not planted"; exit 1; }
	$(call regs_runs,$(REGS_FAULT)/ojai_regs.v,$(REGS_FAULT)/runs)
	@for run in simulator verilator; do \
	    log=$(REGS_FAULT)/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(REGS_FAULT)/runs/$$run.exit)" != 0 ] || { echo "$$run passed the gain gate fault"; exit 1; }; \
	    grep -m 1 "^ERROR cycle .*alpha_r" $$log || { tail -5 $$log; echo "$$run saw no alpha_r mismatch"; exit 1; }; \
	    grep -m 1 "^regs_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; \
	done
	@echo "the register unit test fails on the gain gate fault, as it must"

# release 2.1's unit, the change record reversed on a copy of rtl/, has no
# pass inputs and makes at once a write that the pass holds. The first
# mismatch must be the end of such a write, which the copy still holds
REGS_RELEASE := $(REGS)/release_2_1
.PHONY: regs-hold-fails

$(REGS_RELEASE)/.reversed: $(RTL_FILES) eco/e4_cal_write_hold.patch
	@rm -rf $(REGS_RELEASE) && mkdir -p $(REGS_RELEASE)
	@cp -r rtl $(REGS_RELEASE)/
	patch -R -p1 -F0 --no-backup-if-mismatch -d $(REGS_RELEASE) < eco/e4_cal_write_hold.patch
	@! cmp -s rtl/ojai_regs.v $(REGS_RELEASE)/rtl/ojai_regs.v || { echo "ojai_regs.v not reversed"; exit 1; }
	@touch $@

regs-hold-fails: $(REGS_VECTORS)/cycles.hex $(REGS_RELEASE)/.reversed
	$(call regs_runs,$(REGS_RELEASE)/rtl/ojai_regs.v,$(REGS_RELEASE)/runs,+define+WITHOUT_PASS_INPUTS)
	@for run in simulator verilator; do \
	    log=$(REGS_RELEASE)/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(REGS_RELEASE)/runs/$$run.exit)" != 0 ] || { echo "$$run passed release 2.1's unit"; exit 1; }; \
	    grep -m 1 "^ERROR" $$log | grep "^ERROR cycle [0-9]*: host_done 0*1, hold-mux copy 0*0$$" \
	        || { grep -m 3 "^ERROR\|Error" $$log || tail -5 $$log; echo "$$run did not fail first at a held write"; exit 1; }; \
	    grep -m 1 "^regs_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; done
	@echo "the register unit test fails on release 2.1's unit at a held write, as it must"
