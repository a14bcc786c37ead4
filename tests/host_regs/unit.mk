# host writes to ANGLE_SCALE and FILTER_GAIN timed against a gate, on the whole block
HOST_REGS := $(BUILD)/host_regs
HOST_REGS_VECTORS := $(HOST_REGS)/vectors
HOST_REGS_BENCH := tests/host_regs/host_regs_tb.sv
# the whole block carries width warnings of its own and of the kit's models,
# and the bench drives the bus with nonblocking assignments from its tasks
HOST_REGS_LINT := -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY -Wno-ZERODLY

.PHONY: host-regs-sim host-regs-sim-fails host-regs-edge-fails

$(HOST_REGS_VECTORS)/outcomes.hex: tests/host_regs/host_regs_vectors.py model/ojai_model.py model/gen_cases.py
	@rm -rf $(HOST_REGS_VECTORS) && mkdir -p $(HOST_REGS)
	python3 tests/host_regs/host_regs_vectors.py --out $(HOST_REGS_VECTORS) > $(HOST_REGS)/vectors.log 2>&1 \
	    || { cat $(HOST_REGS)/vectors.log; exit 1; }
	@cat $(HOST_REGS)/vectors.log

# $(1) the RTL, $(2) the folder of the logs and exit codes, $(3) the bench
# if not the test's own
define host_regs_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) host_regs_tb $(or $(3),$(HOST_REGS_BENCH)) $(1) $(SIM_MODELS) +vectors=$(HOST_REGS_VECTORS) +period_ns=$(DSP_PERIOD_NS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) host_regs_tb $(HOST_REGS_LINT) -Mdir $(abspath $(2))/verilator -o host_regs_tb $(or $(3),$(HOST_REGS_BENCH)) $(1) \
	    $(SIM_MODELS) && $(2)/verilator/host_regs_tb +vectors=$(HOST_REGS_VECTORS) +period_ns=$(DSP_PERIOD_NS); } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

host-regs-sim: $(HOST_REGS_VECTORS)/outcomes.hex
	$(call host_regs_runs,$(RTL_FILES),$(HOST_REGS)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(HOST_REGS)/rtl/$$run.log; echo "== $$run"; \
	    grep "^ERROR\|^setup:\|^ANGLE_SCALE \|^FILTER_GAIN \|^host_regs_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(HOST_REGS)/rtl/$$run.exit)" != 0 ] || ! grep -q "^host_regs_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "host-regs-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# the writes that a copy must fail, each as its attempt line gives it
HOST_REGS_AT_SAMPLE := "ANGLE_SCALE .* from cycle 11 after the peak cell, azimuth new, elevation new" \
    "ANGLE_SCALE .* from cycle 19 after the peak cell, azimuth old, elevation new" \
    "FILTER_GAIN .* from cycle 3 after the track read, gains new"
HOST_REGS_AFTER_SAMPLE := "ANGLE_SCALE .* from cycle 12 after the peak cell, azimuth old, elevation new" \
    "ANGLE_SCALE .* from cycle 20 after the peak cell, azimuth old, elevation old" \
    "FILTER_GAIN .* from cycle 4 after the track read, gains old"

# $(1) the copy of ojai_regs.v, $(2) its folder, $(3) the writes that must
# fail on their report, while the five others pass
define host_regs_fails
	@mkdir -p $(2)
	@sed -f $(1) rtl/ojai_regs.v > $(2)/ojai_regs.v
	@! cmp -s rtl/ojai_regs.v $(2)/ojai_regs.v || { echo "$(1) changed nothing"; exit 1; }
	$(call host_regs_runs,$(filter-out rtl/ojai_regs.v,$(RTL_FILES)) $(2)/ojai_regs.v,$(2)/runs)
	@for run in simulator verilator; do \
	    log=$(2)/runs/$$run.log; echo "== $(notdir $(2)), $$run"; \
	    [ "$$(cat $(2)/runs/$$run.exit)" != 0 ] || { tail -5 $$log; echo "$$run passed the copy"; exit 1; }; \
	    for write in $(3); do \
	        grep -m 1 "^ERROR .*$$write: report beat" $$log \
	            || { tail -12 $$log; echo "$$run did not fail on the report of: $$write"; exit 1; }; done; \
	    [ $$(grep -c "^\(ANGLE_SCALE\|FILTER_GAIN\) write .*: FAIL" $$log) -eq 3 ] \
	        && [ $$(grep -c "^\(ANGLE_SCALE\|FILTER_GAIN\) write .*: PASS$$" $$log) -eq 5 ] \
	        || { grep "^\(ANGLE_SCALE\|FILTER_GAIN\) write " $$log; echo "$$run failed other writes than the three"; exit 1; }; \
	    grep "^host_regs_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; done
endef

# Both registers a cycle late at their users, so each gate samples them a
# cycle early: the new value first present in cycle 11 or 19 after the peak
# cell, or in cycle 3 after the track read, must give the old one. Then both
# written through in their load cycle, so each gate samples them a cycle
# late: the new value first present a cycle after each of those must be taken
host-regs-sim-fails: $(HOST_REGS_VECTORS)/outcomes.hex
	$(call host_regs_fails,tests/host_regs/early_sample.sed,$(HOST_REGS)/early_sample,$(HOST_REGS_AT_SAMPLE))
	$(call host_regs_fails,tests/host_regs/write_through.sed,$(HOST_REGS)/write_through,$(HOST_REGS_AFTER_SAMPLE))
	@echo "the host register test fails when both registers are sampled a cycle early or a cycle late, as it must"

# A bench whose grid names the last clk_dsp edge before each request instead
# of the first one after it. The beats move with the grid, so every write
# still lands on its planned step with its planned report, and each of the
# eight must fail on its sampled edge alone, one edge after the placed one
HOST_REGS_EDGE := $(HOST_REGS)/edge_early

host-regs-edge-fails: $(HOST_REGS_VECTORS)/outcomes.hex
	@mkdir -p $(HOST_REGS_EDGE)
	@sed -f tests/host_regs/edge_early.sed $(HOST_REGS_BENCH) > $(HOST_REGS_EDGE)/host_regs_tb.sv
	@! cmp -s $(HOST_REGS_BENCH) $(HOST_REGS_EDGE)/host_regs_tb.sv || { echo "edge_early.sed changed nothing"; exit 1; }
	$(call host_regs_runs,$(RTL_FILES),$(HOST_REGS_EDGE)/runs,$(HOST_REGS_EDGE)/host_regs_tb.sv)
	@for run in simulator verilator; do \
	    log=$(HOST_REGS_EDGE)/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(HOST_REGS_EDGE)/runs/$$run.exit)" != 0 ] || { tail -5 $$log; echo "$$run passed the early grid"; exit 1; }; \
	    grep "^ERROR" $$log | head -3; \
	    late=$$(sed -n "s/^ERROR .*: request first sampled on clk_dsp edge \([0-9]*\), placed for edge \([0-9]*\)$$/\1 \2/p" $$log \
	        | awk '$$1 == $$2 + 1' | wc -l); \
	    [ $$late -eq 8 ] && [ $$(grep -c "^ERROR" $$log) -eq 8 ] \
	        || { grep "^ERROR" $$log | head -12; echo "$$run: $$late of 8 writes sampled one edge after the placed one, or other errors"; exit 1; }; \
	    [ $$(grep -c "^\(ANGLE_SCALE\|FILTER_GAIN\) write .*: FAIL (1 errors)$$" $$log) -eq 8 ] \
	        || { grep "^\(ANGLE_SCALE\|FILTER_GAIN\) write " $$log; echo "$$run did not fail every write once"; exit 1; }; \
	    grep "^host_regs_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; done
	@echo "the host register test fails on its sampled-edge check alone when the bench's grid is an edge early, as it must"
