# the snapshot port under random traffic, back-pressure and resets, beat by
# beat and request by request, in the simulator and in Verilator
SNAP_PORT := $(BUILD)/snap_port
SNAP_PORT_BENCH := tests/snap_port/snap_port_tb.sv
SNAP_PORT_CELLS = rtl/ojai_clock_gate.v $(SIM_MODELS)

.PHONY: snap-port-sim snap-port-sim-fails

# $(1) the unit's source, $(2) the folder of the logs and exit codes,
# $(3) the bench's plusargs
define snap_port_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_UNIT_SIM) snap_port_tb $(SNAP_PORT_BENCH) $(1) $(SNAP_PORT_CELLS) $(3) > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_UNIT) snap_port_tb -Mdir $(abspath $(2))/verilator -o snap_port_tb $(SNAP_PORT_BENCH) $(1) $(SNAP_PORT_CELLS) \
	    && $(2)/verilator/snap_port_tb $(3); } > $(2)/verilator.log 2>&1; echo $$? > $(2)/verilator.exit
endef

snap-port-sim:
	$(call snap_port_runs,rtl/ojai_snap_port.v,$(SNAP_PORT)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(SNAP_PORT)/rtl/$$run.log; echo "== $$run"; \
	    grep "ERROR\|Error\|^seed \|^beats: \|^gate requests: \|^resets: \|^snap_port_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(SNAP_PORT)/rtl/$$run.exit)" != 0 ] || ! grep -q "^snap_port_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "snap-port-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# a faulty copy of the unit must fail in both simulators with the error of
# its side, and with none of the other side. Arguments: $(1) the fault, a sed
# script in tests/snap_port, $(2) the error it must give, $(3) the errors of
# the other side
define snap_port_fault
	@mkdir -p $(SNAP_PORT)/$(1)
	@sed -f tests/snap_port/$(1).sed rtl/ojai_snap_port.v > $(SNAP_PORT)/$(1)/ojai_snap_port.v
	@! cmp -s rtl/ojai_snap_port.v $(SNAP_PORT)/$(1)/ojai_snap_port.v || { echo "$(1) not planted"; exit 1; }
	$(call snap_port_runs,$(SNAP_PORT)/$(1)/ojai_snap_port.v,$(SNAP_PORT)/$(1)/runs)
	@for run in simulator verilator; do \
	    log=$(SNAP_PORT)/$(1)/runs/$$run.log; echo "== $(1), $$run"; \
	    [ "$$(cat $(SNAP_PORT)/$(1)/runs/$$run.exit)" != 0 ] || { echo "$$run passed $(1)"; exit 1; }; \
	    grep -m 2 "^ERROR at [0-9.]* ns: $(2)" $$log || { tail -5 $$log; echo "$$run did not fail as $(1) must"; exit 1; }; \
	    ! grep -m 1 "^ERROR at [0-9.]* ns: $(3)" $$log || { echo "$$run failed on the other side"; exit 1; }; \
	    grep -m 1 "^snap_port_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; done
endef

# the pin register loading in every cycle, a skid entry that takes the pin's
# beat only on a new beat's arrival, and a request output that skips its held
# request. A short run of the unit as it is must fail on the coverage floor
SNAP_PORT_SHORT := $(SNAP_PORT)/short

snap-port-sim-fails:
	$(call snap_port_fault,pin_every_cycle,beat [0-9]*:,\(request\|context\))
	$(call snap_port_fault,skid_on_accept,beat [0-9]*:,\(request\|context\))
	$(call snap_port_fault,request_hold,request [0-9]*:,\(beat\|valid beat\|snap_ready\))
	$(call snap_port_runs,rtl/ojai_snap_port.v,$(SNAP_PORT_SHORT),+resets=10)
	@for run in simulator verilator; do \
	    log=$(SNAP_PORT_SHORT)/$$run.log; echo "== short run, $$run"; \
	    [ "$$(cat $(SNAP_PORT_SHORT)/$$run.exit)" != 0 ] || { echo "$$run passed the short run"; exit 1; }; \
	    grep "^ERROR at [0-9.]* ns: coverage below the floor" $$log || { tail -5 $$log; echo "$$run gave no floor error"; exit 1; }; \
	    ! grep "^ERROR" $$log | grep -v "coverage below the floor" || { echo "$$run failed elsewhere"; exit 1; }; \
	    grep -m 1 "^snap_port_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; done
	@echo "the snapshot port test fails on each fault and on a short run, as it must"
