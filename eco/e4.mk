# design review E4: a host write to a calibration word that a pass has read
# and not yet written back waits for a later free cycle, so the host's word
# is kept. Release 2.2 makes the change on release 2.1's routed block: the
# patch is applied to a copy of the sources, which is synthesised for the
# sign-off's equivalence, and the change is made on spare cells
E4 := $(BUILD)/eco_e4
E4_DIR := $(BUILD)/$(DESIGN)_e4
E4_PATCH := eco/e4_cal_write_hold.patch
E4_SOURCE := $(E4_DIR)/src
E4_COPIED := rtl tb model tests
E4_RTL_FILES := $(addprefix $(E4_SOURCE)/,$(RTL_FILES))
E4_PATCHED := ojai_calibrator.v ojai_mpt.v ojai_regs.v
E4_VECTORS := $(E4)/vectors
E4_BENCH := $(E4)/host_cal_kept_tb.sv
# attempt:channel of the writes that release 2.1 loses and the change keeps
E4_LOSSES := 1:1 2:0 5:1 7:29 8:30 9:31

.PHONY: eco-e4-sources eco-e4-sim eco-e4-sim-fails eco-e4-spare eco-e4-spare-fails eco-e4-synth eco-e4-cells

# the patch must apply without fuzz and change every file it names
$(E4_DIR)/src.stamp: $(E4_PATCH) $(sort $(shell find $(E4_COPIED) -type f)) FORCE
	$(stamp)
$(E4_SOURCE)/.patched: $(E4_DIR)/src.stamp
	@rm -rf $(E4_SOURCE) && mkdir -p $(E4_SOURCE)
	@cp -r $(E4_COPIED) $(E4_SOURCE)/
	patch -p1 -F0 --no-backup-if-mismatch -d $(E4_SOURCE) < $(E4_PATCH)
	@for file in $(E4_PATCHED); do \
	    ! cmp -s rtl/$$file $(E4_SOURCE)/rtl/$$file || { echo "$$file not patched"; exit 1; }; done
	@touch $@
eco-e4-sources: $(E4_SOURCE)/.patched

# the host calibration test with the outcomes of the change: the loss
# attempts held to the write kept, and attempts on channels 29 to 31 added
$(E4_BENCH): tests/host_cal/host_cal_tb.sv eco/e4/host_cal_kept_tb.patch
	@mkdir -p $(E4)
	cp tests/host_cal/host_cal_tb.sv $@.new
	patch -F0 --no-backup-if-mismatch -d $(E4) $(notdir $@).new < eco/e4/host_cal_kept_tb.patch || { rm -f $@.new; exit 1; }
	@! cmp -s tests/host_cal/host_cal_tb.sv $@.new || { rm -f $@.new; echo "kept-write bench not patched"; exit 1; }
	@mv $@.new $@

$(E4_VECTORS)/contended.hex: eco/e4/kept_vectors.py tests/host_cal/host_cal_vectors.py model/ojai_model.py
	@rm -rf $(E4_VECTORS) && mkdir -p $(E4)
	python3 eco/e4/kept_vectors.py --out $(E4_VECTORS) > $(E4)/vectors.log 2>&1 || { cat $(E4)/vectors.log; exit 1; }
	@cat $(E4)/vectors.log

# $(1) the RTL, $(2) the folder of the logs and exit codes. The two
# simulators run side by side
define e4_runs
	@rm -rf $(2) && mkdir -p $(2)
	@{ $(RUN_UNIT_SIM) host_cal_tb $(E4_BENCH) $(1) $(SIM_MODELS) +vectors=$(E4_VECTORS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit; } & \
	{ $(VERILATE_UNIT) host_cal_tb $(HOST_CAL_LINT) -Mdir $(abspath $(2))/verilator -o host_cal_tb $(E4_BENCH) $(1) $(SIM_MODELS) \
	    && $(2)/verilator/host_cal_tb +vectors=$(E4_VECTORS); } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit; wait
endef

# every case must pass, with all eleven attempts and the loss attempts kept
eco-e4-sim: $(E4_SOURCE)/.patched $(E4_BENCH) $(E4_VECTORS)/contended.hex
	$(call e4_runs,$(E4_RTL_FILES),$(E4)/runs_patched)
	@failed=0; for run in simulator verilator; do \
	    log=$(E4)/runs_patched/$$run.log; echo "== $$run"; \
	    grep "^ERROR\|^note:\|^setup:\|^case \|^attempt \|^host_cal_sim:" $$log || tail -5 $$log; \
	    passed=$$(grep -c "^\(case 1\|attempt [0-9]*\|case 2a\|case 2b\): .*: PASS$$" $$log); \
	    kept=0; for loss in $(E4_LOSSES); do \
	        grep -q "^attempt $${loss%%:*}: channel $${loss##*:}, .* kept after the write-back: PASS$$" $$log && kept=$$((kept + 1)); done; \
	    if [ "$$(cat $(E4)/runs_patched/$$run.exit)" != 0 ] || ! grep -q "^host_cal_sim: PASS" $$log \
	        || ! grep -q "^setup: " $$log || [ $$passed -ne 14 ] || [ $$kept -ne $(words $(E4_LOSSES)) ]; then \
	        echo "$$run: $$passed of 14 cases and attempts passed, $$kept of $(words $(E4_LOSSES)) loss attempts kept"; \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "eco-e4-sim: FAIL ($$failed of 2 runs)"; exit 1; }
	@echo "eco-e4-sim: PASS, the host's word kept at every loss attempt"

# release 2.0 must lose the word of each loss attempt and fail nowhere else
eco-e4-sim-fails: $(E4_BENCH) $(E4_VECTORS)/contended.hex
	$(call e4_runs,$(RTL_FILES),$(E4)/runs_release)
	@for run in simulator verilator; do \
	    log=$(E4)/runs_release/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(E4)/runs_release/$$run.exit)" != 0 ] || { echo "$$run passed the kept-write test on release 2.0"; exit 1; }; \
	    grep "^host_cal_sim: FAIL" $$log || { tail -5 $$log; echo "$$run gave no verdict"; exit 1; }; \
	    for loss in $(E4_LOSSES); do attempt=$${loss%%:*}; channel=$${loss##*:}; \
	        grep -m 1 "^ERROR .*: attempt $$attempt, channel $$channel written at step [0-9]* (kept after the write-back): bank 0 word $$channel low: read" $$log \
	            || { echo "$$run kept the word of attempt $$attempt"; exit 1; }; done; \
	    if grep "^ERROR" $$log | grep -v "^ERROR at [0-9.]* ns: attempt [125789][:,] "; then \
	        echo "$$run failed outside the loss attempts"; exit 1; fi; done
	@echo "the kept-write test fails on release 2.0 at the loss attempts alone, as it must"

# the hand mapping onto spare cells against the patched ojai_regs, every input
# combination, and the held channels against the pass schedule
E4_SPARE_BENCH := eco/e4/spare_check_tb.sv
E4_SPARE_RTL = $(E4_SOURCE)/rtl/ojai_regs.v $(E4_SOURCE)/rtl/ojai_clock_gate.v

eco-e4-spare: $(E4_SOURCE)/.patched
	@mkdir -p $(E4)/spare
	@$(RUN_UNIT_SIM) spare_check_tb $(E4_SPARE_BENCH) eco/e4_spare_netlist.v $(E4_SPARE_RTL) $(SIM_MODELS) \
	    > $(E4)/spare/check.log 2>&1; status=$$?; grep "^ERROR\|^spare_check" $(E4)/spare/check.log || tail -5 $(E4)/spare/check.log; \
	    [ $$status -eq 0 ] && grep -q "^spare_check: PASS" $(E4)/spare/check.log

# the mapping with pass_step[1] in place of pass_step[2] at the pair compare must fail
eco-e4-spare-fails: $(E4_SOURCE)/.patched
	@mkdir -p $(E4)/spare
	@sed 's/\.B(pass_step\[2\])/.B(pass_step[1])/' eco/e4_spare_netlist.v > $(E4)/spare/wrong_netlist.v
	@! cmp -s eco/e4_spare_netlist.v $(E4)/spare/wrong_netlist.v || { echo "spare fault not planted"; exit 1; }
	@if $(RUN_UNIT_SIM) spare_check_tb $(E4_SPARE_BENCH) $(E4)/spare/wrong_netlist.v $(E4_SPARE_RTL) $(SIM_MODELS) \
	    > $(E4)/spare/check_wrong.log 2>&1; then echo "spare check passed a wrong mapping"; exit 1; fi
	@grep -m 3 "^ERROR .* mapping" $(E4)/spare/check_wrong.log || { tail -5 $(E4)/spare/check_wrong.log; echo "spare check missed the wrong mapping"; exit 1; }
	@echo "the spare check fails on a wrong mapping, as it must"

# the patched copy with the hold tied off: the new ports and wires without
# logic, which shows how far synthesis moves on a change of its text alone
E4_WIRING := $(E4)/wiring
E4_WIRING_FILES := $(addprefix $(E4_WIRING)/,$(RTL_FILES))

$(E4_WIRING)/.tied: $(E4_SOURCE)/.patched
	@rm -rf $(E4_WIRING) && mkdir -p $(E4_WIRING)
	@cp -r $(E4_SOURCE)/rtl $(E4_WIRING)/
	@sed -i 's/cal_offered = cal_pending & ~cal_write_hold;/cal_offered = cal_pending;/' $(E4_WIRING)/rtl/ojai_regs.v
	@! cmp -s $(E4_SOURCE)/rtl/ojai_regs.v $(E4_WIRING)/rtl/ojai_regs.v || { echo "hold not tied off"; exit 1; }
	@touch $@

# per-unit and flat synthesis of release 2.0, of the patched copy and of the
# tied-off copy, each in a folder of its own
eco-e4-synth: $(E4_SOURCE)/.patched $(E4_WIRING)/.tied
	$(MAKE) --no-print-directory units RESULTS=$(E4)/synth_release RTL_FILES="$(RTL_FILES)"
	$(MAKE) --no-print-directory units RESULTS=$(E4)/synth_patched RTL_FILES="$(E4_RTL_FILES)"
	$(MAKE) --no-print-directory units RESULTS=$(E4)/synth_wiring RTL_FILES="$(E4_WIRING_FILES)"
	$(MAKE) --no-print-directory synth RESULTS=$(E4)/synth_release RTL_FILES="$(RTL_FILES)"
	$(MAKE) --no-print-directory synth RESULTS=$(E4)/synth_patched RTL_FILES="$(E4_RTL_FILES)"
	$(MAKE) --no-print-directory synth RESULTS=$(E4)/synth_wiring RTL_FILES="$(E4_WIRING_FILES)"

eco-e4-cells:
	python3 eco/e4_cells.py --release $(E4)/synth_release --patched $(E4)/synth_patched --wiring $(E4)/synth_wiring \
	    --out eco/e4_cells.txt
	@cat eco/e4_cells.txt

# spare groups within 200 um of the cells that the mapping connects to, against
# three times its cells and the five repeaters of its long nets; cal_req
# comes from gates alone and has no anchor
E4_REACH := --anchor 'host_addr=^u_cdc\.host_addr\[[3-8]\]\$$' --anchor 'host_write=^u_cdc\.host_write\$$' \
    --anchor 'cal_pending=^u_regs\.cal_pending\$$' --anchor 'pass_step=^u_calibrator\.pass_step\[[0126]\]\$$' \
    --anchor 'pass_bank=^u_weight_former\.(gate_bank\[[0-3]\]|pass_count\[[01]\])\$$' \
    --need nand2_1=4 --need nor2_1=3 --need inv_1=2 --need mux2_1=2 --need o21ai_1=2 --need a21oi_1=1 \
    --need xnor2_1=1 --need xor2_1=1 --need tielo=1 --need 'buf_2|buf_4=5'

eco/e4_spares.txt: $(RESULTS)/6_final.def scripts/spare_reach.py scripts/spare_report.py eco/e4.mk
	python3 scripts/spare_reach.py --def $< --lef $(KIT_CELL_LEF) $(E4_REACH) --source "the final DEF of make final" --out $@
final: eco/e4_spares.txt

# ten times the mapping must fall short
.PHONY: eco-e4-reach-fails
eco-e4-reach-fails: $(RESULTS)/6_final.def
	@mkdir -p $(BUILD)/eco_e4
	@if python3 scripts/spare_reach.py --def $< --lef $(KIT_CELL_LEF) $(E4_REACH) --factor 10 \
	    --out $(BUILD)/eco_e4/reach_wrong.txt > $(BUILD)/eco_e4/reach_wrong.log 2>&1; then \
	    echo "the reach check passed ten times the mapping"; exit 1; fi
	@grep "^mux2_1 .* short$$" $(BUILD)/eco_e4/reach_wrong.txt || { echo "the reach check missed the mux2 shortfall"; exit 1; }
	@echo "the reach check fails on ten times the mapping, as it must"

# the mapping made on a copy of the final database with the flow's change-order
# steps, for its routed lengths, slews and timing; it writes only to its folder
E4_TRIAL := $(BUILD)/eco_e4/trial
.PHONY: eco-e4-spare-trial
eco-e4-spare-trial: $(RESULTS)/6_final.odb
	@rm -rf $(E4_TRIAL) && mkdir -p $(E4_TRIAL)/reports
	RESULTS_DIR=$(E4_TRIAL) REPORTS_DIR=$(E4_TRIAL)/reports TRIAL_DATABASE=$< SPARE_RECORD=$(RESULTS)/spares.txt \
	    $(RUN_LAYOUT) eco/e4/spare_trial.tcl > $(E4_TRIAL)/trial.log 2>&1 || { tail -5 $(E4_TRIAL)/trial.log; exit 1; }
	@grep "^e4_trial:\|^spares e4_trial\|^e4 trial:" $(E4_TRIAL)/trial.log
	@sort -k2 -n -r $(E4_TRIAL)/reports/e4_trial_slews.txt | head -6

# the model's outcomes of a host calibration write during a pass, release 2.1's
# and, with cal_write_hold, release 2.2's, against the pass schedule and the
# held channels of each free step
.PHONY: eco-e4-model eco-e4-model-fails
E4_MODEL := $(E4)/model

eco-e4-model:
	@mkdir -p $(E4_MODEL)
	@python3 model/check_cal_writes.py > $(E4_MODEL)/check.log 2>&1; status=$$?; \
	    grep -v "^ERROR" $(E4_MODEL)/check.log; grep -m 5 "^ERROR" $(E4_MODEL)/check.log; \
	    [ $$status -eq 0 ] && grep -q "^cal_write_check: PASS" $(E4_MODEL)/check.log

# a copy of the model that ignores the option must fail release 2.2's
# outcomes alone, and one that always holds must fail release 2.1's alone
define e4_model_fault
	@sed 's/^\(        self.cal_write_hold = \)cal_write_hold$$/\1$(2)/' model/ojai_model.py > $(E4_MODEL)/$(1).py
	@! cmp -s model/ojai_model.py $(E4_MODEL)/$(1).py || { echo "$(1) not planted"; exit 1; }
	@if python3 model/check_cal_writes.py --model $(E4_MODEL)/$(1).py > $(E4_MODEL)/$(1).log 2>&1; then \
	    echo "the model check passed $(1)"; exit 1; fi
	@grep "^cal_write_check: FAIL" $(E4_MODEL)/$(1).log || { tail -5 $(E4_MODEL)/$(1).log; echo "$(1): no verdict"; exit 1; }
	@grep -m 1 "^ERROR release $(3): channel 0 in the pass's bank, low half, request at step 0: made at $(4)" $(E4_MODEL)/$(1).log \
	    || { echo "$(1): release $(3) not failed at channel 0, step 0"; exit 1; }
	@grep "^release $(3): .*: FAIL$$" $(E4_MODEL)/$(1).log && grep "^release $(5): .*: PASS$$" $(E4_MODEL)/$(1).log \
	    || { echo "$(1): failed on the wrong release"; exit 1; }
endef

eco-e4-model-fails:
	@mkdir -p $(E4_MODEL)
	$(call e4_model_fault,hold_ignored,False,2.2,1,2.1)
	$(call e4_model_fault,hold_forced,True,2.1,64,2.2)
	@echo "the model check fails on the option ignored and on the hold forced, as it must"

# the sign-off's functional checks on the patched copy
.PHONY: eco-e4-function
eco-e4-function: $(E4_SOURCE)/.patched
	signoff run signoff/$(DESIGN)_e4.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(DESIGN)_e4.function

# the unit tests that read a patched unit, on the copy, each with its own
# folder under $(E4)/units and the release's own vectors. host-cal-sim expects
# release 2.1's losses, and eco-e4-sim takes its place
E4_UNITS := $(E4)/units
E4_UNIT_TESTS := eco-e4-regs-sim eco-e4-calibrator-sim eco-e4-calibrator-lockstep-sim eco-e4-host-regs-sim eco-e4-review-sim
.PHONY: eco-e4-unit-tests $(E4_UNIT_TESTS)

# $(1) the folder of the two runs, $(2) the verdict's name in the log
define e4_unit_verdict
	@failed=0; for run in simulator verilator; do \
	    log=$(1)/$$run.log; echo "== $$run"; \
	    grep "^ERROR\|Assertion failed\|AssertFail\|^$(2):" $$log | head -8; \
	    if [ "$$(cat $(1)/$$run.exit)" != 0 ] || ! grep -q "^$(2): PASS" $$log; then \
	        tail -3 $$log; failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "$(notdir $(1)) on the patched copy: FAIL ($$failed of 2 runs)"; exit 1; }
endef

# the register unit's bench drives the two new inputs at the resting steps 0
# and 70, where nothing is held, so the unit must equal its release copy
E4_REGS_BENCH := $(E4_UNITS)/regs_tb.sv
$(E4_REGS_BENCH): tests/regs/regs_tb.sv eco/e4/regs_pass_at_rest.sed
	@mkdir -p $(@D)
	@sed -f eco/e4/regs_pass_at_rest.sed $< > $@
	@[ $$(grep -c "pass_step" $@) -eq 3 ] || { rm -f $@; echo "pass inputs not driven in the register bench"; exit 1; }

eco-e4-regs-sim: REGS_BENCH := $(E4_REGS_BENCH) tests/regs/ojai_regs_mux.v rtl/ojai_clock_gate.v $(SIM_MODELS)
eco-e4-regs-sim: $(E4_SOURCE)/.patched $(REGS_VECTORS)/cycles.hex $(E4_REGS_BENCH)
	$(call regs_runs,$(E4_SOURCE)/rtl/ojai_regs.v,$(E4_UNITS)/regs)
	$(call e4_unit_verdict,$(E4_UNITS)/regs,regs_sim)

# the same bench with the step at 5 in place of 0, which holds writes to
# channels 0 to 2, must show the hold at the table enable
.PHONY: eco-e4-regs-sim-fails
eco-e4-regs-sim-fails: REGS_BENCH := $(E4_UNITS)/regs_held/regs_tb.sv tests/regs/ojai_regs_mux.v rtl/ojai_clock_gate.v $(SIM_MODELS)
eco-e4-regs-sim-fails: $(E4_SOURCE)/.patched $(REGS_VECTORS)/cycles.hex $(E4_REGS_BENCH)
	@mkdir -p $(E4_UNITS)/regs_held
	@sed -f eco/e4/regs_pass_held.sed $(E4_REGS_BENCH) > $(E4_UNITS)/regs_held/regs_tb.sv
	@! cmp -s $(E4_REGS_BENCH) $(E4_UNITS)/regs_held/regs_tb.sv || { echo "held step not planted"; exit 1; }
	$(call regs_runs,$(E4_SOURCE)/rtl/ojai_regs.v,$(E4_UNITS)/regs_held/runs)
	@for run in simulator verilator; do \
	    log=$(E4_UNITS)/regs_held/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(E4_UNITS)/regs_held/runs/$$run.exit)" != 0 ] || { echo "$$run passed with the step at 5"; exit 1; }; \
	    grep -m 1 "^ERROR cycle .*: cal_mem_enable 0*0, hold-mux copy 0*1$$" $$log || { tail -5 $$log; echo "$$run saw no held write"; exit 1; }; \
	    grep -m 1 "^regs_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; done
	@echo "the register unit test on the patched copy fails when the pass step holds a write, as it must"

# the calibrator's benches leave the new pass_step output open
eco-e4-calibrator-sim: VERILATE_CALIBRATOR += -Wno-PINMISSING
eco-e4-calibrator-lockstep-sim: VERILATE_UNIT := $(subst --top-module,-Wno-PINMISSING --top-module,$(VERILATE_UNIT))

eco-e4-calibrator-sim: $(E4_SOURCE)/.patched $(CALIBRATOR_VECTORS)/expected.hex
	$(call calibrator_runs,$(E4_SOURCE)/rtl/ojai_calibrator.v,$(E4_UNITS)/calibrator)
	$(call e4_unit_verdict,$(E4_UNITS)/calibrator,calibrator_sim)

eco-e4-calibrator-lockstep-sim: $(E4_SOURCE)/.patched
	$(call calibrator_lockstep_runs,$(E4_SOURCE)/rtl/ojai_calibrator.v,$(E4_UNITS)/calibrator_lockstep)
	$(call e4_unit_verdict,$(E4_UNITS)/calibrator_lockstep,calibrator_lockstep)

eco-e4-host-regs-sim: $(E4_SOURCE)/.patched $(HOST_REGS_VECTORS)/outcomes.hex
	$(call host_regs_runs,$(E4_RTL_FILES),$(E4_UNITS)/host_regs)
	$(call e4_unit_verdict,$(E4_UNITS)/host_regs,host_regs_sim)

eco-e4-review-sim: $(E4_SOURCE)/.patched $(REVIEW_RELEASE)/stamp
	$(call review_runs,$(E4_RTL_FILES),$(E4_UNITS)/review)
	$(call e4_unit_verdict,$(E4_UNITS)/review,review_sim)

eco-e4-unit-tests: $(E4_SOURCE)/.patched
	@passed=0; failed=0; for test in $(E4_UNIT_TESTS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$test > $(E4)/$$test.log 2>&1; then passed=$$((passed + 1)); verdict=PASS; \
	    else failed=$$((failed + 1)); verdict=FAIL; tail -12 $(E4)/$$test.log; fi; \
	    echo "$$test: $$verdict ($$(( $$(date +%s) - start )) s)"; done; \
	echo "eco-e4-unit-tests: $$passed passed, $$failed failed"; test $$failed -eq 0
