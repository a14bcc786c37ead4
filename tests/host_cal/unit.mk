# host writes to the calibration table against the passes, on the whole block
HOST_CAL := $(BUILD)/host_cal
HOST_CAL_VECTORS := $(HOST_CAL)/vectors
HOST_CAL_BENCH := tests/host_cal/host_cal_tb.sv
HOST_CAL_FAULT := $(HOST_CAL)/status_pending
# the whole block carries width warnings of its own and of the kit's models,
# and the bench drives the bus with nonblocking assignments from its tasks
HOST_CAL_LINT := -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY -Wno-ZERODLY
# attempt:channel of the writes that release 2.1 loses and the hold keeps
HOST_CAL_LOSSES := 1:1 2:0 5:1 7:29 8:30 9:31
HOST_CAL_LOSS_ATTEMPTS := $(foreach loss,$(HOST_CAL_LOSSES),$(firstword $(subst :, ,$(loss))))

.PHONY: host-cal-sim host-cal-sim-fails

$(HOST_CAL_VECTORS)/contended.hex: tests/host_cal/host_cal_vectors.py model/ojai_model.py
	@rm -rf $(HOST_CAL_VECTORS) && mkdir -p $(HOST_CAL)
	python3 tests/host_cal/host_cal_vectors.py --out $(HOST_CAL_VECTORS) > $(HOST_CAL)/vectors.log 2>&1 \
	    || { cat $(HOST_CAL)/vectors.log; exit 1; }
	@cat $(HOST_CAL)/vectors.log

# $(1) the RTL, $(2) the folder of the logs and exit codes
define host_cal_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) host_cal_tb $(HOST_CAL_BENCH) $(1) $(SIM_MODELS) +vectors=$(HOST_CAL_VECTORS) +period_ns=$(DSP_PERIOD_NS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) host_cal_tb $(HOST_CAL_LINT) -Mdir $(abspath $(2))/verilator -o host_cal_tb $(HOST_CAL_BENCH) $(1) $(SIM_MODELS) \
	    && $(2)/verilator/host_cal_tb +vectors=$(HOST_CAL_VECTORS) +period_ns=$(DSP_PERIOD_NS); } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

# $(1) the folder of the runs, $(2) the runs, $(3) the target. Setup, case 1,
# the eleven attempts and cases 2a and 2b must pass, with the host's word kept
# at every loss attempt
define host_cal_verdict
	@failed=0; for run in $(2); do \
	    log=$(1)/$$run.log; echo "== $$run"; \
	    grep "^ERROR\|^note:\|^setup:\|^case \|^attempt \|^host_cal_sim:" $$log || tail -5 $$log; \
	    passed=$$(grep -c "^\(case 1\|attempt [0-9]*\|case 2a\|case 2b\): .*: PASS$$" $$log); \
	    kept=0; for loss in $(HOST_CAL_LOSSES); do \
	        grep -q "^attempt $${loss%%:*}: channel $${loss##*:}, .* kept after the write-back: PASS$$" $$log && kept=$$((kept + 1)); done; \
	    if [ "$$(cat $(1)/$$run.exit)" != 0 ] || ! grep -q "^host_cal_sim: PASS" $$log \
	        || ! grep -q "^setup: " $$log || [ $$passed -ne 14 ] || [ $$kept -ne $(words $(HOST_CAL_LOSSES)) ]; then \
	        echo "$$run: $$passed of 14 cases and attempts passed, $$kept of $(words $(HOST_CAL_LOSSES)) loss attempts kept"; \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "$(3): FAIL ($$failed of $(words $(2)) runs)"; exit 1; }
	@echo "$(3): PASS, the host's word kept at every loss attempt"
endef

# $(1) the folder of the runs, $(2) the runs, $(3) the design. Each run must
# make the write of every loss attempt between the pass's read and
# write-back, read back the pass's word there, and fail nowhere else
define host_cal_loss_verdict
	@for run in $(2); do \
	    log=$(1)/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(1)/$$run.exit)" != 0 ] || { echo "$$run passed on $(3)"; exit 1; }; \
	    grep "^host_cal_sim: FAIL" $$log || { tail -5 $$log; echo "$$run gave no verdict"; exit 1; }; \
	    for loss in $(HOST_CAL_LOSSES); do attempt=$${loss%%:*}; channel=$${loss##*:}; \
	        grep -m 1 "^ERROR .*: attempt $$attempt: host write at step [0-9]*, between the pass's read and write-back of channel $$channel$$" $$log \
	            && grep -m 1 "^ERROR .*: attempt $$attempt, channel $$channel written at step [0-9]* (kept after the write-back): bank 0 word $$channel low: read" $$log \
	            || { echo "$$run kept the word of attempt $$attempt on $(3)"; exit 1; }; done; \
	    if grep "^ERROR" $$log | grep -v "^ERROR at [0-9.]* ns: attempt \($(subst $(space),\|,$(HOST_CAL_LOSS_ATTEMPTS))\)[:,] "; then \
	        echo "$$run failed outside the loss attempts on $(3)"; exit 1; fi; done
endef

host-cal-sim: $(HOST_CAL_VECTORS)/contended.hex
	$(call host_cal_runs,$(RTL_FILES),$(HOST_CAL)/rtl)
	$(call host_cal_verdict,$(HOST_CAL)/rtl,simulator verilator,host-cal-sim)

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

# release 2.1's RTL, the change record of design review E4 reversed on a copy
# of rtl/ without fuzz, must lose the host's word at every loss attempt
HOST_CAL_RELEASE := $(HOST_CAL)/release_2_1
HOST_CAL_RELEASE_FILES := $(addprefix $(HOST_CAL_RELEASE)/,$(RTL_FILES))
.PHONY: kept-write-sim-fails

$(HOST_CAL_RELEASE)/.reversed: $(RTL_FILES) eco/e4_cal_write_hold.patch
	@rm -rf $(HOST_CAL_RELEASE) && mkdir -p $(HOST_CAL_RELEASE)
	@cp -r rtl $(HOST_CAL_RELEASE)/
	patch -R -p1 -F0 --no-backup-if-mismatch -d $(HOST_CAL_RELEASE) < eco/e4_cal_write_hold.patch
	@for file in ojai_calibrator.v ojai_mpt.v ojai_regs.v; do \
	    ! cmp -s rtl/$$file $(HOST_CAL_RELEASE)/rtl/$$file || { echo "$$file not reversed"; exit 1; }; done
	@touch $@

kept-write-sim-fails: $(HOST_CAL_VECTORS)/contended.hex $(HOST_CAL_RELEASE)/.reversed
	$(call host_cal_runs,$(HOST_CAL_RELEASE_FILES),$(HOST_CAL_RELEASE)/runs)
	$(call host_cal_loss_verdict,$(HOST_CAL_RELEASE)/runs,simulator verilator,release 2.1's RTL)
	@echo "the host calibration test fails on release 2.1's RTL at the loss attempts alone, as it must"

# the same test on the final routed netlist, from X with the kit's cell
# models, scan_en and test_mode held at 0. Each netlist is checked in the
# recipe and is no prerequisite, so that no make run starts the layout.
# Release 2.1's is its synthesised netlist, which make release-synth
# RELEASE=ojai_mpt-2.1 rebuilds
HOST_CAL_NETLIST ?= $(RESULTS)/6_final.v
HOST_CAL_NETLIST_RELEASE ?= $(BUILD)/release/ojai_mpt-2.1/src/build/$(DESIGN)/1_synth.v
HOST_CAL_NETLIST_RUNS := $(HOST_CAL)/netlist
HOST_CAL_NETLIST_SIM = $(patsubst scan_shift_sim,host_cal_tb,$(RUN_SCAN_SIM)) +define+NETLIST
.PHONY: kept-write-netlist-sim kept-write-netlist-sim-fails

# $(1) the netlist, $(2) the folder of the log and exit code
define host_cal_netlist_run
	@[ -f $(1) ] || { echo "no netlist $(1)"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@echo "netlist $(1)" > $(2)/netlist.txt
	@start=$$(date +%s); $(HOST_CAL_NETLIST_SIM) $(HOST_CAL_BENCH) $(1) $(SIM_MODELS) +vectors=$(HOST_CAL_VECTORS) +period_ns=$(DSP_PERIOD_NS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit; \
	    echo "simulated $(1) in $$(( $$(date +%s) - start )) s"
endef

kept-write-netlist-sim: $(HOST_CAL_VECTORS)/contended.hex
	$(call host_cal_netlist_run,$(HOST_CAL_NETLIST),$(HOST_CAL_NETLIST_RUNS)/final)
	$(call host_cal_verdict,$(HOST_CAL_NETLIST_RUNS)/final,simulator,kept-write-netlist-sim)

kept-write-netlist-sim-fails: $(HOST_CAL_VECTORS)/contended.hex
	$(call host_cal_netlist_run,$(HOST_CAL_NETLIST_RELEASE),$(HOST_CAL_NETLIST_RUNS)/release_2_1)
	$(call host_cal_loss_verdict,$(HOST_CAL_NETLIST_RUNS)/release_2_1,simulator,release 2.1's netlist)
	@echo "the host calibration test fails on release 2.1's netlist at the loss attempts alone, as it must"

# the model's outcome of a host calibration write in every channel, both
# banks and halves, with its request at steps -3 to 72 of a pass, by default
# and with release 2.1's outcome
HOST_CAL_MODEL := $(HOST_CAL)/model
.PHONY: cal-write-model cal-write-model-fails

cal-write-model:
	@mkdir -p $(HOST_CAL_MODEL)
	@python3 model/check_cal_writes.py > $(HOST_CAL_MODEL)/check.log 2>&1; status=$$?; \
	    grep -v "^ERROR" $(HOST_CAL_MODEL)/check.log; grep -m 5 "^ERROR" $(HOST_CAL_MODEL)/check.log; \
	    [ $$status -eq 0 ] && grep -q "^cal_write_check: PASS" $(HOST_CAL_MODEL)/check.log

# $(1) the copy, $(2) its edit, $(3) the outcome that must fail, at the step
# $(4) for a write of channel 0 requested at step 0, $(5) the one that must pass
define cal_write_model_fault
	@sed '$(2)' model/ojai_model.py > $(HOST_CAL_MODEL)/$(1).py
	@! cmp -s model/ojai_model.py $(HOST_CAL_MODEL)/$(1).py || { echo "$(1) not planted"; exit 1; }
	@if python3 model/check_cal_writes.py --model $(HOST_CAL_MODEL)/$(1).py > $(HOST_CAL_MODEL)/$(1).log 2>&1; then \
	    echo "the model check passed $(1)"; exit 1; fi
	@grep "^cal_write_check: FAIL" $(HOST_CAL_MODEL)/$(1).log || { tail -5 $(HOST_CAL_MODEL)/$(1).log; echo "$(1): no verdict"; exit 1; }
	@grep -m 1 "^ERROR $(3): channel 0 in the pass's bank, low half, request at step 0: made at $(4)," $(HOST_CAL_MODEL)/$(1).log \
	    || { echo "$(1): $(3) not failed at channel 0, step 0"; exit 1; }
	@grep "^$(3): .*: FAIL$$" $(HOST_CAL_MODEL)/$(1).log && grep "^$(5): .*: PASS$$" $(HOST_CAL_MODEL)/$(1).log \
	    || { echo "$(1): failed on the wrong outcome"; exit 1; }
endef

# a default that loses the write, as release 2.1, must fail the default
# alone, and a hold that ignores the option must fail release 2.1's alone
CAL_WRITE_DEFAULT_LOST := s/^\(    def __init__(self, cal_write_hold=\)True):/\1False):/
CAL_WRITE_HOLD_FORCED := s/^\(        self.cal_write_hold = \)cal_write_hold/\1True/

cal-write-model-fails:
	@mkdir -p $(HOST_CAL_MODEL)
	$(call cal_write_model_fault,default_lost,$(CAL_WRITE_DEFAULT_LOST),default,1,release 2.1)
	$(call cal_write_model_fault,hold_forced,$(CAL_WRITE_HOLD_FORCED),release 2.1,64,default)
	@echo "the model check fails on a default that loses the write and on a hold that ignores the option, as it must"
