# host writes to the calibration table against the passes, on the whole block
HOST_CAL := $(BUILD)/host_cal
HOST_CAL_VECTORS := $(HOST_CAL)/vectors
HOST_CAL_BENCH := tests/host_cal/host_cal_tb.sv
HOST_CAL_FAULT := $(HOST_CAL)/status_pending
# the whole block carries width warnings of its own and of the kit's models,
# and the bench drives the bus with nonblocking assignments from its tasks
HOST_CAL_LINT := -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY -Wno-ZERODLY

.PHONY: host-cal-sim host-cal-sim-fails

$(HOST_CAL_VECTORS)/contended.hex: tests/host_cal/host_cal_vectors.py model/ojai_model.py
	@rm -rf $(HOST_CAL_VECTORS) && mkdir -p $(HOST_CAL)
	python3 tests/host_cal/host_cal_vectors.py --out $(HOST_CAL_VECTORS) > $(HOST_CAL)/vectors.log 2>&1 \
	    || { cat $(HOST_CAL)/vectors.log; exit 1; }
	@cat $(HOST_CAL)/vectors.log

# $(1) the RTL, $(2) the folder of the logs and exit codes
define host_cal_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) host_cal_tb $(HOST_CAL_BENCH) $(1) $(SIM_MODELS) +vectors=$(HOST_CAL_VECTORS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) host_cal_tb $(HOST_CAL_LINT) -Mdir $(abspath $(2))/verilator -o host_cal_tb $(HOST_CAL_BENCH) $(1) $(SIM_MODELS) \
	    && $(2)/verilator/host_cal_tb +vectors=$(HOST_CAL_VECTORS); } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

host-cal-sim: $(HOST_CAL_VECTORS)/contended.hex
	$(call host_cal_runs,$(RTL_FILES),$(HOST_CAL)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(HOST_CAL)/rtl/$$run.log; echo "== $$run"; \
	    grep "^ERROR\|^note:\|^setup:\|^case \|^attempt \|^host_cal_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(HOST_CAL)/rtl/$$run.exit)" != 0 ] || ! grep -q "^host_cal_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "host-cal-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# STATUS bit 2 read as 0 lets the host write while gate 0's pass is pending,
# and that pass must then overwrite the word of case 1
host-cal-sim-fails: $(HOST_CAL_VECTORS)/contended.hex
	@mkdir -p $(HOST_CAL_FAULT)
	@sed -f tests/host_cal/status_pending.sed rtl/ojai_regs.v > $(HOST_CAL_FAULT)/ojai_regs.v
	@! cmp -s rtl/ojai_regs.v $(HOST_CAL_FAULT)/ojai_regs.v || { echo "STATUS fault not planted"; exit 1; }
	$(call host_cal_runs,$(filter-out rtl/ojai_regs.v,$(RTL_FILES)) $(HOST_CAL_FAULT)/ojai_regs.v,$(HOST_CAL_FAULT)/runs)
	@word=$$(printf '%d' 0x$$(sed -n 2p $(HOST_CAL_VECTORS)/case1.hex)); for run in simulator verilator; do \
	    log=$(HOST_CAL_FAULT)/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(HOST_CAL_FAULT)/runs/$$run.exit)" != 0 ] || { echo "$$run passed with STATUS bit 2 at 0"; exit 1; }; \
	    grep -m 2 "^ERROR .* case 1: bank 0 word $$word " $$log \
	        || { tail -5 $$log; echo "$$run found no overwritten word in case 1"; exit 1; }; \
	    grep "^host_cal_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; done
	@echo "the host calibration test fails when STATUS bit 2 hides the pending pass, as it must"

# a pass resolved on the cycle of a skip's pulse, as in release 1.1, must run
# the gate of case 2b on the skipped gate's products and fail there
HOST_CAL_SKIP := $(HOST_CAL)/skip_resolve
.PHONY: host-cal-skip-fails
host-cal-skip-fails: $(HOST_CAL_VECTORS)/contended.hex
	@mkdir -p $(HOST_CAL_SKIP)
	@sed -f tests/host_cal/skip_resolve.sed rtl/ojai_weight_former.v > $(HOST_CAL_SKIP)/ojai_weight_former.v
	@! cmp -s rtl/ojai_weight_former.v $(HOST_CAL_SKIP)/ojai_weight_former.v || { echo "skip fault not planted"; exit 1; }
	$(call host_cal_runs,$(filter-out rtl/ojai_weight_former.v,$(RTL_FILES)) $(HOST_CAL_SKIP)/ojai_weight_former.v,$(HOST_CAL_SKIP)/runs)
	@for run in simulator verilator; do \
	    log=$(HOST_CAL_SKIP)/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(HOST_CAL_SKIP)/runs/$$run.exit)" != 0 ] || { echo "$$run passed the skip fault"; exit 1; }; \
	    grep -m 2 "^ERROR .* case 2b" $$log || { tail -5 $$log; echo "$$run did not fail in case 2b"; exit 1; }; \
	    grep "^host_cal_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; done
	@echo "the host calibration test fails when a pass is resolved on a skip's pulse, as it must"
