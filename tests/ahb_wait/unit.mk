# AHB wait states of calibration table writes, free and held by a pass, on the whole block
AHB_WAIT := $(BUILD)/ahb_wait
AHB_WAIT_BENCH := tests/ahb_wait/ahb_wait_tb.sv
# the setup and beats of the host calibration test, whose rule is in its own unit.mk
AHB_WAIT_VECTORS := $(BUILD)/host_cal/vectors
AHB_WAIT_LINT := -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY -Wno-ZERODLY

# the interface document's figures (Host writes during a calibration pass) at
# each clk_dsp grade, in hclk cycles at 50 MHz: a free write and the longest
# held write
AHB_WAIT_FIGURES_7.407 := +free_min=5 +free_max=6 +held_min=29 +held_max=29
AHB_WAIT_FIGURES_8.51 := +free_min=6 +free_max=6 +held_min=32 +held_max=33
AHB_WAIT_FIGURES = $(AHB_WAIT_FIGURES_$(DSP_PERIOD_NS))

.PHONY: ahb-wait-sim ahb-wait-sim-fails

# $(1) the RTL, $(2) the folder of the logs and exit codes
define ahb_wait_runs
	@[ -n "$(AHB_WAIT_FIGURES)" ] || { echo "no wait-state figures for clk_dsp at $(DSP_PERIOD_NS) ns"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@start=$$(date +%s); $(RUN_UNIT_SIM) ahb_wait_tb $(AHB_WAIT_BENCH) $(1) $(SIM_MODELS) +vectors=$(AHB_WAIT_VECTORS) \
	    +period_ns=$(DSP_PERIOD_NS) $(AHB_WAIT_FIGURES) > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit; \
	    echo "simulator: $$(( $$(date +%s) - start )) s" > $(2)/times.txt
	@start=$$(date +%s); { $(VERILATE_UNIT) ahb_wait_tb $(AHB_WAIT_LINT) -Mdir $(abspath $(2))/verilator -o ahb_wait_tb $(AHB_WAIT_BENCH) \
	    $(1) $(SIM_MODELS) && $(2)/verilator/ahb_wait_tb +vectors=$(AHB_WAIT_VECTORS) +period_ns=$(DSP_PERIOD_NS) $(AHB_WAIT_FIGURES); } \
	    > $(2)/verilator.log 2>&1; echo $$? > $(2)/verilator.exit; \
	    echo "verilator: $$(( $$(date +%s) - start )) s" >> $(2)/times.txt
endef

ahb-wait-sim: $(AHB_WAIT_VECTORS)/contended.hex
	$(call ahb_wait_runs,$(RTL_FILES),$(AHB_WAIT)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(AHB_WAIT)/rtl/$$run.log; echo "== $$run at $(DSP_PERIOD_NS) ns"; \
	    grep "^ERROR\|^setup:\|^free writes\|^probe:\|^held write \|^transfers:\|^ahb_wait_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(AHB_WAIT)/rtl/$$run.exit)" != 0 ] || ! grep -q "^ahb_wait_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "ahb-wait-sim: FAIL ($$failed of 2 runs)"; exit 1; }
	@echo "ahb-wait-sim: PASS at $(DSP_PERIOD_NS) ns, figures $(AHB_WAIT_FIGURES)"

# One more hclk stage on the acknowledge in a copy of the handshake, so that
# every calibration write waits one hclk cycle longer: 6 or 7 free, 30 held
AHB_WAIT_FAULT := $(AHB_WAIT)/late_acknowledge

ahb-wait-sim-fails: $(AHB_WAIT_VECTORS)/contended.hex
	@mkdir -p $(AHB_WAIT_FAULT)
	@sed -f tests/ahb_wait/late_acknowledge.sed rtl/ojai_cdc_handshake.v > $(AHB_WAIT_FAULT)/ojai_cdc_handshake.v
	@[ $$(grep -c "acknowledge_synced" $(AHB_WAIT_FAULT)/ojai_cdc_handshake.v) -eq 3 ] \
	    || { echo "late_acknowledge.sed did not plant the stage"; exit 1; }
	$(call ahb_wait_runs,$(filter-out rtl/ojai_cdc_handshake.v,$(RTL_FILES)) $(AHB_WAIT_FAULT)/ojai_cdc_handshake.v,$(AHB_WAIT_FAULT)/runs)
	@for run in simulator verilator; do \
	    log=$(AHB_WAIT_FAULT)/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(AHB_WAIT_FAULT)/runs/$$run.exit)" != 0 ] || { tail -5 $$log; echo "$$run passed the late acknowledge"; exit 1; }; \
	    grep -m 1 "^ERROR .*: free write [0-9]* .*: 7 wait states, outside 5 to 6$$" $$log \
	        || { tail -12 $$log; echo "$$run found no free write of 7 wait states"; exit 1; }; \
	    held=$$(grep -c "^held write [0-9]*: " $$log); \
	    [ $$held -gt 0 ] && [ $$(grep -c "^ERROR .*: held write [0-9]*, .*: 30 wait states, outside 29 to 29$$" $$log) -eq $$held ] \
	        || { grep "^held write " $$log; echo "$$run did not fail every held write on 30 wait states"; exit 1; }; \
	    grep "^ERROR .*: held writes took 30 to 30 wait states, expected 29 to 29$$" $$log \
	        && grep "^ERROR .*: transfer to 3000 took 30 wait states, more than 29$$" $$log \
	        || { echo "$$run gave no range or longest transfer error"; exit 1; }; \
	    grep "^ahb_wait_sim: FAIL (free writes 6 to 7 wait states, held writes 30 to 30, longest transfer 30;" $$log \
	        || { tail -5 $$log; echo "$$run gave another verdict"; exit 1; }; done
	@echo "the wait-state test fails when the acknowledge takes one more hclk cycle, as it must"
