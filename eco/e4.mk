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
