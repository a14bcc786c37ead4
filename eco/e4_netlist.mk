# the kept-write test on the routed netlist of the whole block, from X with
# the kit's cell models, scan_en and test_mode held at 0
E4_NETLIST ?= $(E4_DIR)/6_final.v
E4_NETLIST_RELEASE := $(RESULTS)/6_final.v
E4_NETLIST_RUNS := $(BUILD)/e4_netlist
E4_NETLIST_BENCH := $(E4_NETLIST_RUNS)/host_cal_netlist_tb.sv
E4_LOSS_ATTEMPTS := $(foreach loss,$(E4_LOSSES),$(firstword $(subst :, ,$(loss))))

# the scan shift simulation's netlist command, with the kept-write bench on top
E4_NETLIST_SIM = $(patsubst scan_shift_sim,host_cal_tb,$(RUN_SCAN_SIM))

.PHONY: eco-e4-netlist-sim eco-e4-netlist-sim-fails

# the bench's probes inside the block mapped onto flops and macro pins
$(E4_NETLIST_BENCH): $(E4_BENCH) eco/e4/host_cal_netlist_tb.patch
	@mkdir -p $(@D)
	cp $(E4_BENCH) $@.new
	patch -F0 --no-backup-if-mismatch -d $(@D) $(notdir $@).new < eco/e4/host_cal_netlist_tb.patch || { rm -f $@.new; exit 1; }
	@! cmp -s $(E4_BENCH) $@.new || { rm -f $@.new; echo "netlist bench not patched"; exit 1; }
	@mv $@.new $@

# $(1) the netlist, $(2) the folder of the log and exit code. The netlist is
# checked in the recipe and is no prerequisite, so that no make run rebuilds it
define e4_netlist_run
	@[ -f $(1) ] || { echo "no netlist $(1)"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@echo "netlist $(1)" > $(2)/netlist.txt
	@start=$$(date +%s); $(E4_NETLIST_SIM) $(E4_NETLIST_BENCH) $(1) $(SIM_MODELS) +vectors=$(E4_VECTORS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit; \
	    echo "simulated $(1) in $$(( $$(date +%s) - start )) s"
endef

# every case must pass, with all eleven attempts and the loss attempts kept
eco-e4-netlist-sim: $(E4_NETLIST_BENCH) $(E4_VECTORS)/contended.hex
	$(call e4_netlist_run,$(E4_NETLIST),$(E4_NETLIST_RUNS)/changed)
	@log=$(E4_NETLIST_RUNS)/changed/simulator.log; \
	grep "^ERROR\|^note:\|^setup:\|^case \|^attempt \|^host_cal_sim:" $$log || tail -5 $$log; \
	passed=$$(grep -c "^\(case 1\|attempt [0-9]*\|case 2a\|case 2b\): .*: PASS$$" $$log); \
	kept=0; for loss in $(E4_LOSSES); do \
	    grep -q "^attempt $${loss%%:*}: channel $${loss##*:}, .* kept after the write-back: PASS$$" $$log && kept=$$((kept + 1)); done; \
	if [ "$$(cat $(E4_NETLIST_RUNS)/changed/simulator.exit)" != 0 ] || ! grep -q "^host_cal_sim: PASS" $$log \
	    || ! grep -q "^setup: " $$log || [ $$passed -ne 14 ] || [ $$kept -ne $(words $(E4_LOSSES)) ]; then \
	    echo "$$passed of 14 cases and attempts passed, $$kept of $(words $(E4_LOSSES)) loss attempts kept"; \
	    echo "eco-e4-netlist-sim: FAIL"; exit 1; fi
	@echo "eco-e4-netlist-sim: PASS, the host's word kept at every loss attempt"

# release 2.1's netlist must lose the word of each loss attempt and fail nowhere else
eco-e4-netlist-sim-fails: $(E4_NETLIST_BENCH) $(E4_VECTORS)/contended.hex
	$(call e4_netlist_run,$(E4_NETLIST_RELEASE),$(E4_NETLIST_RUNS)/release)
	@log=$(E4_NETLIST_RUNS)/release/simulator.log; \
	[ "$$(cat $(E4_NETLIST_RUNS)/release/simulator.exit)" != 0 ] || { echo "release 2.1's netlist passed the kept-write test"; exit 1; }; \
	grep "^host_cal_sim: FAIL" $$log || { tail -5 $$log; echo "no verdict"; exit 1; }; \
	for loss in $(E4_LOSSES); do attempt=$${loss%%:*}; channel=$${loss##*:}; \
	    grep -m 1 "^ERROR .*: attempt $$attempt, channel $$channel written at step [0-9]* (kept after the write-back): bank 0 word $$channel low: read" $$log \
	        || { echo "release 2.1's netlist kept the word of attempt $$attempt"; exit 1; }; done; \
	if grep "^ERROR" $$log | grep -v "^ERROR at [0-9.]* ns: attempt \($(subst $(space),\|,$(E4_LOSS_ATTEMPTS))\)[:,] "; then \
	    echo "release 2.1's netlist failed outside the loss attempts"; exit 1; fi
	@echo "the kept-write test fails on release 2.1's netlist at the loss attempts alone, as it must"
