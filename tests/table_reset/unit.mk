# no register that drives a pin of the track, steering or calibration tables
# may clear at once on a reset port, and a register that does clear at once
# must be at least three registers away from those pins, in the RTL and in
# the netlists
TABLE_RESET := $(BUILD)/table_reset
TABLE_RESET_CHECK := python3 scripts/table_reset_check.py
TABLE_RESET_RTL := --cell-model tests/formal/clock_gate_cell.v
TABLE_RESET_NETLIST := tests/table_reset/tables_netlist.v
TABLE_RESET_31 := tests/release_3_1
TABLE_RESET_31_FILES := $(addprefix $(TABLE_RESET_31)/,$(shell cut -d' ' -f3 $(TABLE_RESET_31)/checksums.sha256))
# release 3.1's synthesised netlist, where make release-synth RELEASE=ojai_mpt-3.1 has built it
TABLE_RESET_31_NETLIST ?= $(BUILD)/release/ojai_mpt-3.1/src/build/$(DESIGN)/1_synth.v

.PHONY: table-reset-check table-reset-check-fails

# $(1) the arguments, $(2) the log
table_reset_run = $(TABLE_RESET_CHECK) $(1) > $(2) 2>&1; status=$$?; cat $(2)

# the RTL of rtl/, the synthesised netlist and the routed one where it exists
table-reset-check: $(RESULTS)/1_synth.v
	@mkdir -p $(TABLE_RESET)
	@failed=0; \
	echo "== rtl"; $(call table_reset_run,rtl --work $(TABLE_RESET)/rtl $(TABLE_RESET_RTL),$(TABLE_RESET)/rtl.log); \
	    [ $$status -eq 0 ] && grep -q "^table_reset_check: PASS" $(TABLE_RESET)/rtl.log || failed=$$((failed + 1)); \
	for netlist in $(RESULTS)/1_synth.v $(wildcard $(RESULTS)/6_final.v); do \
	    stage=$$(basename $$netlist .v); echo "== $$stage"; \
	    $(call table_reset_run,netlist --netlist $$netlist --work $(TABLE_RESET)/$$stage,$(TABLE_RESET)/$$stage.log); \
	    [ $$status -eq 0 ] && grep -q "^table_reset_check: PASS" $(TABLE_RESET)/$$stage.log || failed=$$((failed + 1)); done; \
	[ $$failed -eq 0 ] || { echo "table-reset-check: FAIL ($$failed runs)"; exit 1; }

# release 3.1's RTL, whose domain clear asserts at once, must fail on the
# registers that drive the tables
TABLE_RESET_31_NAMES := u_regs.track_pending u_regs.steer_pending u_regs.cal_pending u_calibrator.pass_active
# the register unit's clear taken from the synchroniser's asynchronous output
# must fail on exactly its three request flops
TABLE_RESET_REWIRED_NAMES := u_regs.cal_pending u_regs.steer_pending u_regs.track_pending
TABLE_RESET_WRONG := $(TABLE_RESET)/wrong
# the failing registers that a log lists, by either rule
table_reset_failing = sed -n '/^registers with a clear from a reset port:/,/^registers with an unclocked clear/p' $(1) | awk '/^  /{ print $$1 }' | sort | tr '\n' ' '
table_reset_short = sed -n '/^registers with an unclocked clear fewer than/,/^table_reset_check/p' $(1) | awk '/^  /{ print $$1 }' | sort | tr '\n' ' '
table_reset_depth_only := ^table_reset_check: FAIL (1 registers with an unclocked clear fewer than 3 registers from the tables)$$
# the report's credit return moved onto the port flops' clear, and the same
# credit return made combinational, each bring an unclocked clear within two
# registers of the track enables: fault and the register that must fail
TABLE_RESET_SHORT := report_port_credit:u_report.credit_return report_wired_credit:u_report.rpt_valid

table-reset-check-fails:
	@rm -rf $(TABLE_RESET_WRONG) && mkdir -p $(TABLE_RESET_WRONG)/rewired
	@cd $(TABLE_RESET_31) && sha256sum --quiet -c checksums.sha256 || { echo "$(TABLE_RESET_31) differs from release 3.1"; exit 1; }
	@if $(TABLE_RESET_CHECK) rtl --rtl $(TABLE_RESET_31_FILES) --work $(TABLE_RESET_WRONG)/release_3_1 $(TABLE_RESET_RTL) \
	    > $(TABLE_RESET_WRONG)/release_3_1.log 2>&1; then echo "table_reset_check passed release 3.1"; exit 1; fi
	@sed -n '1,/^registers with an unclocked clear from/p; /^table_reset_check: FAIL/p' $(TABLE_RESET_WRONG)/release_3_1.log
	@for name in $(TABLE_RESET_31_NAMES); do \
	    grep -q "^  $$name  .* rst_dsp_n through " $(TABLE_RESET_WRONG)/release_3_1.log || { echo "table_reset_check missed $$name"; exit 1; }; done
	@cp $(RTL_FILES) $(TABLE_RESET_WRONG)/rewired/
	@sed -f tests/table_reset/regs_port_reset.sed rtl/ojai_mpt.v > $(TABLE_RESET_WRONG)/rewired/ojai_mpt.v
	@! cmp -s rtl/ojai_mpt.v $(TABLE_RESET_WRONG)/rewired/ojai_mpt.v || { echo "rewired clear not planted"; exit 1; }
	@if $(TABLE_RESET_CHECK) rtl --rtl $(addprefix $(TABLE_RESET_WRONG)/rewired/,$(notdir $(RTL_FILES))) --work $(TABLE_RESET_WRONG)/rewired_rtl \
	    $(TABLE_RESET_RTL) > $(TABLE_RESET_WRONG)/rewired.log 2>&1; then echo "table_reset_check passed a rewired clear"; exit 1; fi
	@failing="$$($(call table_reset_failing,$(TABLE_RESET_WRONG)/rewired.log))"; \
	    [ "$$failing" = "$(TABLE_RESET_REWIRED_NAMES) " ] || { cat $(TABLE_RESET_WRONG)/rewired.log; echo "table_reset_check failed on $$failing"; exit 1; }; \
	    echo "rewired clear of u_regs: $$failing"
	@for case in $(TABLE_RESET_SHORT); do \
	    fault=$${case%%:*}; name=$${case#*:}; copy=$(TABLE_RESET_WRONG)/$$fault; \
	    mkdir -p $$copy && cp $(RTL_FILES) $$copy/ && sed -f tests/table_reset/$$fault.sed rtl/ojai_report.v > $$copy/ojai_report.v; \
	    ! cmp -s rtl/ojai_report.v $$copy/ojai_report.v || { echo "$$fault not planted"; exit 1; }; \
	    if $(TABLE_RESET_CHECK) rtl --rtl $(addprefix $$copy/,$(notdir $(RTL_FILES))) --work $$copy/work $(TABLE_RESET_RTL) \
	        > $$copy.log 2>&1; then echo "table_reset_check passed $$fault"; exit 1; fi; \
	    short="$$($(call table_reset_short,$$copy.log))"; \
	    [ "$$short" = "$$name " ] && grep -q "$(table_reset_depth_only)" $$copy.log \
	        || { cat $$copy.log; echo "table_reset_check did not fail $$fault on the depth of $$name alone"; exit 1; }; \
	    echo "$$fault: $$(grep "^  $$name " $$copy.log | tail -1 | sed 's/^ *//; s/  */ /g')"; done
	@$(TABLE_RESET_CHECK) netlist --netlist $(TABLE_RESET_NETLIST) --work $(TABLE_RESET_WRONG)/good_netlist > $(TABLE_RESET_WRONG)/good_netlist.log 2>&1 \
	    || { cat $(TABLE_RESET_WRONG)/good_netlist.log; echo "table_reset_check failed the small netlist"; exit 1; }
	@sed 's/\.RESET_B(rst_n)/.RESET_B(rst_port_n)/' $(TABLE_RESET_NETLIST) > $(TABLE_RESET_WRONG)/rewired_netlist.v
	@sed 's/^\(  sg13g2_buf_1 enable_buffer .*\)$$/\1\n  sg13g2_sighold keeper (.SH(enable));/' $(TABLE_RESET_NETLIST) > $(TABLE_RESET_WRONG)/keeper_netlist.v
	@sed 's/u_cal\.u_macro/u_calibration.u_macro/' $(TABLE_RESET_NETLIST) > $(TABLE_RESET_WRONG)/no_table_netlist.v
	@sed 's/\.D(host_valid), \.SCD(snap_ready)/.D(snap_ready), .SCD(snap_ready)/' $(TABLE_RESET_NETLIST) > $(TABLE_RESET_WRONG)/short_netlist.v
	@sed 's/\.SCD(snap_ready), \.SCE(scan_enable)/.SCD(snap_ready), .SCE(one)/' $(TABLE_RESET_NETLIST) > $(TABLE_RESET_WRONG)/scan_netlist.v
	@sed 's/\(u_regs\.write_q\$$_DFF_P_ (\.CLK(\)host_clk)/\1\\u_regs.pending )/' $(TABLE_RESET_NETLIST) > $(TABLE_RESET_WRONG)/clock_netlist.v
	@for fault in rewired keeper no_table short scan clock; do \
	    ! cmp -s $(TABLE_RESET_NETLIST) $(TABLE_RESET_WRONG)/$${fault}_netlist.v || { echo "$$fault not planted"; exit 1; }; \
	    if $(TABLE_RESET_CHECK) netlist --netlist $(TABLE_RESET_WRONG)/$${fault}_netlist.v --work $(TABLE_RESET_WRONG)/$${fault}_netlist \
	        > $(TABLE_RESET_WRONG)/$${fault}_netlist.log 2>&1; then echo "table_reset_check passed the $$fault netlist"; exit 1; fi; done
	@grep "^  u_regs.pending  .* rst_dsp_n through u_reset_sync_dsp.stage2 " $(TABLE_RESET_WRONG)/rewired_netlist.log \
	    || { echo "table_reset_check missed the rewired flop of the small netlist"; exit 1; }
	@grep "^unclassified: keeper: cell sg13g2_sighold: inout pin SH" $(TABLE_RESET_WRONG)/keeper_netlist.log \
	    || { echo "table_reset_check missed the bus keeper"; exit 1; }
	@grep "^unclassified: table u_cal: 0 instances" $(TABLE_RESET_WRONG)/no_table_netlist.log \
	    || { echo "table_reset_check missed the renamed table"; exit 1; }
	@for fault in short scan; do \
	    [ "$$($(call table_reset_short,$(TABLE_RESET_WRONG)/$${fault}_netlist.log))" = "u_snap_port.ready " ] \
	        && grep -q "$(table_reset_depth_only)" $(TABLE_RESET_WRONG)/$${fault}_netlist.log \
	        || { cat $(TABLE_RESET_WRONG)/$${fault}_netlist.log; echo "table_reset_check missed the port flop before the request flop ($$fault)"; exit 1; }; done
	@grep "^unclassified: the clock of u_regs.write_q comes from register u_regs.pending$$" $(TABLE_RESET_WRONG)/clock_netlist.log \
	    || { echo "table_reset_check missed the clock taken from a flop"; exit 1; }
	@if [ -f $(TABLE_RESET_31_NETLIST) ]; then \
	    if $(TABLE_RESET_CHECK) netlist --netlist $(TABLE_RESET_31_NETLIST) --work $(TABLE_RESET_WRONG)/release_3_1_netlist \
	        > $(TABLE_RESET_WRONG)/release_3_1_netlist.log 2>&1; then echo "table_reset_check passed release 3.1's netlist"; exit 1; fi; \
	    for name in $(TABLE_RESET_31_NAMES); do \
	        grep -q "^  $$name  .* rst_dsp_n through " $(TABLE_RESET_WRONG)/release_3_1_netlist.log \
	            || { echo "table_reset_check missed $$name in release 3.1's netlist"; exit 1; }; done; \
	    grep "^registers reaching\|^table_reset_check: FAIL" $(TABLE_RESET_WRONG)/release_3_1_netlist.log; \
	    else echo "no netlist of release 3.1 at $(TABLE_RESET_31_NETLIST): its netlist run is left out"; fi
	@echo "table_reset_check fails on release 3.1, on a rewired clear in the RTL and in a netlist, on a port flop too close to the tables" \
	    "in the RTL, in a netlist and through a scan input that the function selects, on a bus keeper, on a clock taken from a flop" \
	    "and on a missing table, as it must"
