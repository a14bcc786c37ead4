DESIGN := ojai_mpt
include flow/$(DESIGN)/config.mk
THREADS := 4
# clk_dsp at the 135 MHz grade, as the simulations run it
DSP_PERIOD_NS := 7.407
BUILD := build
RESULTS := $(BUILD)/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
KIT := $(BUILD)/kit
FLOW := flow
BLOCK := $(FLOW)/$(DESIGN)

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
MACROS := $(sort $(shell grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' $(RTL_FILES)))

export DESIGN THREADS RTL_FILES SDC_FUNC SDC_SHIFT
export KIT_DIR := $(KIT)
export FLOW_DIR := $(FLOW)
export BLOCK_DIR := $(BLOCK)
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)

include tools/tools.mk

.PHONY: all kit synth units floorplan pdn place shift cts route final eco views views-update signoff own-layout-checks ci-flow early check-floorplan check-floorplan-fails check-constants check-constants-fails clean FORCE
.PHONY: gate-cycles-fails steer-turns-fails mutant-proofs mutant-proofs-fails
all: final

# a stage is redone when the content of its inputs changes: each stamp holds
# their hashes and is rewritten only when one differs
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

KIT_INPUTS := $(FLOW)/kit.tcl $(BLOCK)/wiring.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_FILES := $(KIT)/kit.tcl $(KIT)/kit.mk $(KIT)/rc_slow.tcl $(KIT)/rc_typ.tcl $(KIT)/rc_fast.tcl
SETUP := $(KIT_FILES) $(BLOCK)/setup.tcl

$(KIT)/kit.stamp: $(KIT_INPUTS) FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(KIT_INPUTS); echo $(MACROS); } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(KIT_FILES) &: $(KIT)/kit.stamp
	tclsh $(FLOW)/kit.tcl $(KIT) $(BLOCK)/wiring.tcl $(MACROS)

kit: $(KIT_FILES)
-include $(KIT)/kit.mk

# synthesis
$(RESULTS)/synth.stamp: $(RTL_FILES) $(CONSTRAINTS) $(SETUP) $(SYNTH_SCRIPT) FORCE
	$(stamp)

$(RESULTS)/1_synth.v: $(RESULTS)/synth.stamp
	@mkdir -p $(LOGS)
	$(RUN_SYNTHESIS) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst" $(REPORTS)/synth_results.txt

synth: $(RESULTS)/1_synth.v

# the same synthesis with each unit kept, and the table of cells, flops and
# area by unit against the plan's estimates
UNITS := $(RESULTS)/units
$(UNITS)/synth_units.txt: $(RTL_FILES) $(CONSTRAINTS) $(SETUP) $(SYNTH_UNITS_SCRIPT)
	@mkdir -p $(UNITS)
	RESULTS_DIR=$(UNITS) REPORTS_DIR=$(UNITS) $(RUN_SYNTHESIS_UNITS) > $(UNITS)/synth.log 2>&1 || { tail -20 $(UNITS)/synth.log; exit 1; }
units: $(UNITS)/synth_units.txt
	@python3 scripts/unit_table.py $< | tee $(UNITS)/unit_table.txt

# layout stages
LAYOUT_COMMON := $(FLOW)/common.tcl $(FLOW)/spares.tcl $(BLOCK)/spares.tcl $(SETUP) $(CONSTRAINTS)

$(RESULTS)/floorplan.stamp: $(RESULTS)/1_synth.v $(BLOCK)/floorplan.tcl $(BLOCK)/pins.txt $(BLOCK)/scan.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(RESULTS)/pdn.stamp: $(RESULTS)/2_2_scan.odb $(BLOCK)/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(RESULTS)/place.stamp: $(RESULTS)/2_3_pdn.odb $(BLOCK)/place.tcl $(BLOCK)/scan.tcl $(BLOCK)/constants.tcl $(BLOCK)/report.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)

$(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_scan.odb &: $(RESULTS)/floorplan.stamp
	$(call run_layout,floorplan,2_floorplan)
$(RESULTS)/2_3_pdn.odb: $(RESULTS)/pdn.stamp
	$(call run_layout,pdn,2_3_pdn)
$(RESULTS)/3_place.odb: $(RESULTS)/place.stamp
	$(call run_layout,place,3_place)
$(RESULTS)/shift.stamp: $(RESULTS)/3_place.odb $(BLOCK)/shift.tcl $(BLOCK)/report.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(REPORTS)/shift_summary.txt: $(RESULTS)/shift.stamp
	$(call run_layout,shift,3_shift)

$(RESULTS)/cts.stamp: $(RESULTS)/3_place.odb $(BLOCK)/cts.tcl $(BLOCK)/taps.tcl $(BLOCK)/constants.tcl $(BLOCK)/report.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(RESULTS)/4_cts.odb: $(RESULTS)/cts.stamp
	$(call run_layout,cts,4_cts)

# routing runs on 8 threads
$(RESULTS)/route.stamp: $(RESULTS)/4_cts.odb $(BLOCK)/route.tcl $(BLOCK)/constants.tcl $(BLOCK)/report.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(RESULTS)/5_route.odb: THREADS := 8
$(RESULTS)/5_1_global_route.odb $(RESULTS)/5_route.odb &: $(RESULTS)/route.stamp
	$(call run_layout,route,5_route)

# the global route timed at the slow corner alone, apart from the session that routed it
$(RESULTS)/global_route.stamp: $(RESULTS)/5_1_global_route.odb $(BLOCK)/global_route.tcl $(BLOCK)/report.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(REPORTS)/route_estimate.txt: $(RESULTS)/global_route.stamp
	$(call run_layout,global_route,5_1_global_route)

# the change orders on the routed block; with none open the stage passes the
# routed block on unchanged
$(RESULTS)/eco.stamp: $(RESULTS)/5_route.odb $(BLOCK)/eco.tcl $(BLOCK)/constants.tcl $(BLOCK)/report.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(RESULTS)/5_2_eco.odb: THREADS := 8
# with no change order the stage copies the routed block, which keeps its
# older time: touch it, or every make reruns the stage
$(RESULTS)/5_2_eco.odb: $(RESULTS)/eco.stamp
	$(call run_layout,eco,5_2_eco)
	@touch $@

# final database, DEF and GDS, and a picture of the layout
FINAL_INPUTS := $(RESULTS)/5_2_eco.odb $(BLOCK)/final.tcl $(BLOCK)/constants.tcl $(BLOCK)/report.tcl $(LAYOUT_COMMON)
$(RESULTS)/final.stamp: $(FINAL_INPUTS) FORCE
	$(stamp)
$(RESULTS)/6_final.odb $(RESULTS)/6_final.def &: $(RESULTS)/final.stamp
	$(call run_layout,final,6_final)
PYTHON := $(or $(PYTHON_EXE),python3)
KIT_VIEWS = KIT_TECH_LEF="$(KIT_TECH_LEF)" KIT_CELL_LEF="$(KIT_CELL_LEF)" KIT_MACRO_LEFS="$(KIT_MACRO_LEFS)"
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(FLOW)/merge_gds.py
	$(KIT_VIEWS) $(PYTHON) $(FLOW)/merge_gds.py $(RESULTS)/6_final.def $@ > $(LOGS)/6_gds.log 2>&1 \
	    || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@tail -1 $(LOGS)/6_gds.log
# the viewer only draws in GUI mode, offscreen here
doc/layout.png doc/layout_small.png &: $(RESULTS)/6_final.def $(FLOW)/picture.tcl
	$(KIT_VIEWS) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/6_final.def \
	    LAYOUT_PICTURE=doc/layout.png LAYOUT_SMALL_PICTURE=doc/layout_small.png \
	    openroad -gui -no_splash -exit $(FLOW)/picture.tcl > $(LOGS)/6_picture.log 2>&1 || { tail -20 $(LOGS)/6_picture.log; exit 1; }

# the spare cells with their places, listed from the final DEF, and the
# global route's congestion map with the channels beside the calibration and
# track 0 pair
SPARE_REPORT := views/$(DESIGN)_spares.txt
$(SPARE_REPORT): $(RESULTS)/6_final.def scripts/spare_report.py
	python3 scripts/spare_report.py --def $< --lef $(KIT_CELL_LEF) $(addprefix --lef ,$(KIT_MACRO_LEFS)) \
	    --source "the final DEF of make final" --out $@

# a group with one spare taken out must be named incomplete
.PHONY: spare-report-fails
spare-report-fails: $(RESULTS)/6_final.def
	@mkdir -p $(OWN)
	@grep -v "^ *- spare_g00_inv_1_0 " $< > $(OWN)/spare_missing.def
	@! cmp -s $< $(OWN)/spare_missing.def || { echo "spare not taken out"; exit 1; }
	@if python3 scripts/spare_report.py --def $(OWN)/spare_missing.def --lef $(KIT_CELL_LEF) $(addprefix --lef ,$(KIT_MACRO_LEFS)) \
	    --out $(OWN)/spare_missing.txt > $(OWN)/spare_missing.log 2>&1; then echo "spare_report passed an incomplete group"; exit 1; fi
	@grep "^spare_report: incomplete groups: g00$$" $(OWN)/spare_missing.log || { cat $(OWN)/spare_missing.log; exit 1; }
	@echo "spare_report fails on an incomplete group, as it must"

CONGESTION_WINDOWS := --window passage 1196 499 1296 824 --window track0_west 1136 499 1296 600
doc/congestion.png: $(RESULTS)/5_1_global_route.odb scripts/congestion_map.py scripts/write_guides.tcl
	GUIDE_DATABASE=$< GUIDE_FILE=$(RESULTS)/5_1_global_route.guide $(RUN_LAYOUT) scripts/write_guides.tcl > $(LOGS)/5_1_guides.log 2>&1 \
	    || { tail -5 $(LOGS)/5_1_guides.log; exit 1; }
	python3 scripts/congestion_map.py --guides $(RESULTS)/5_1_global_route.guide --def $(RESULTS)/6_final.def \
	    $(CONGESTION_WINDOWS) --png $@ | tee $(REPORTS)/congestion_map.txt

# the worst path of each timing group on a final block, from its extracted
# wires; TIMING_RESULTS and TIMING_SDC name another block, such as release
# 2.1's rebuilt by make release-def
TIMING_RESULTS ?= $(RESULTS)
TIMING_SDC ?= $(SDC_FUNC)
.PHONY: timing-groups
timing-groups: $(TIMING_RESULTS)/6_final.odb scripts/timing_groups.tcl
	@mkdir -p $(TIMING_RESULTS)/reports $(TIMING_RESULTS)/logs
	RESULTS_DIR=$(TIMING_RESULTS) REPORTS_DIR=$(TIMING_RESULTS)/reports TIMING_SDC=$(TIMING_SDC) \
	    TIMING_TABLE=$(TIMING_RESULTS)/reports/timing_groups.txt $(RUN_LAYOUT) scripts/timing_groups.tcl \
	    > $(TIMING_RESULTS)/logs/timing_groups.log 2>&1 || { tail -5 $(TIMING_RESULTS)/logs/timing_groups.log; exit 1; }
	@cat $(TIMING_RESULTS)/reports/timing_groups.txt

# the domain's clear, launched on clk_dsp by the reset synchroniser, through
# the registers' clear pins to the table memories, at the slow and fast
# corners, one a session. The failing run adds 3 ns of hold uncertainty,
# which the clear cannot meet
CLEAR_DIR = $(RESULTS)/clear_timing
define clear_timing_run
	@mkdir -p $(CLEAR_DIR)
	@failed=0; for corner in $(2); do \
	    report=$(CLEAR_DIR)/$(1)$$corner.txt; rm -f $$report; \
	    CLEAR_CORNER=$$corner CLEAR_REPORT=$$report $(3) $(RUN_LAYOUT) scripts/clear_timing.tcl \
	        > $(CLEAR_DIR)/$(1)$$corner.log 2>&1; \
	    if [ -f $$report ]; then cat $$report; else tail -5 $(CLEAR_DIR)/$(1)$$corner.log; fi; \
	    grep -q "^clear_timing $$corner: PASS$$" $$report 2>/dev/null || failed=$$((failed + 1)); done; \
	    echo $$failed > $(CLEAR_DIR)/$(1)failed
endef

.PHONY: clear-timing clear-timing-fails
clear-timing: $(RESULTS)/6_final.odb scripts/clear_timing.tcl
	$(call clear_timing_run,,slow fast,)
	@[ "$$(cat $(CLEAR_DIR)/failed)" = 0 ] || { echo "clear-timing: FAIL"; exit 1; }
	@echo "clear-timing: PASS"

clear-timing-fails: $(RESULTS)/6_final.odb scripts/clear_timing.tcl
	$(call clear_timing_run,wrong_,fast,CLEAR_EXTRA_HOLD=3.0)
	@grep -q "^clear_timing fast: FAIL (.*hold" $(CLEAR_DIR)/wrong_fast.txt || { echo "clear-timing passed 3 ns of extra hold"; exit 1; }
	@echo "clear-timing-fails: the check fails on 3 ns of extra hold, as it must"

# the block's power at the typical corner on the workload run, from the
# toggles of every net of a stage's netlist simulated two-state with no
# delays; POWER_STAGE and POWER_SPEF name another stage with its extracted
# wires, such as 6_final, and POWER_RESULTS another block, whose figures go to
# POWER_OUT
POWER_RESULTS ?= $(RESULTS)
POWER_STAGE ?= 3_place
POWER_SPEF ?=
POWER_OUT ?= $(POWER_RESULTS)
POWER_DIR = $(POWER_OUT)/power/$(POWER_STAGE)
POWER_REPORT = $(POWER_OUT)/reports/power_$(POWER_STAGE)
POWER_SIM_FILES := tb/ojai_mpt_tb.sv scripts/power_cells.v scripts/power_activity.cpp scripts/power_activity.vlt \
    $(wildcard tests/cases/workload/*)
# the kit's flop, latch and clock gate models are replaced by those of
# scripts/power_cells.v, which come first
VERILATE_POWER = verilator --cc --exe --build --timing -j $(THREADS) -CFLAGS -O0 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP +define+FUNCTIONAL --top-module ojai_mpt_tb --prefix Vpower_bench
POWER_LAYOUT = POWER_STAGE=$(POWER_STAGE) POWER_SPEF=$(POWER_SPEF) RESULTS_DIR=$(POWER_RESULTS) REPORTS_DIR=$(POWER_DIR) \
    $(RUN_LAYOUT) scripts/power_estimate.tcl

# $(1) plusargs put ahead of the workload run's own, $(2) its log, $(3) its
# counts: the run must end in the bench's PASS
power_run = $(POWER_DIR)/power_bench $(1) +test=workload +period_ns=$(DSP_PERIOD_NS) +counts=$(3) > $(2) 2>&1; status=$$?; \
    if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(2) || grep -q "BENCH FAIL\|^ERROR\|%Error" $(2); then \
        grep -m 3 "^ERROR\|%Error\|BENCH FAIL\|power_activity:" $(2); \
        echo "power_estimate: FAIL (the workload run did not pass, $(2))"; exit 1; fi

.PHONY: power-estimate power-estimate-fails
$(POWER_DIR)/counts.txt: $(POWER_RESULTS)/$(POWER_STAGE).odb $(POWER_SIM_FILES)
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@sed '/^ *sg13g2_fill_[0-9]* /d' $(POWER_RESULTS)/$(POWER_STAGE).v > $(POWER_DIR)/netlist.v
	@start=$$(date +%s); $(VERILATE_POWER) -Mdir $(abspath $(POWER_DIR))/obj -o power_bench scripts/power_activity.vlt \
	    tb/ojai_mpt_tb.sv $(POWER_DIR)/netlist.v scripts/power_cells.v $(SIM_MODELS) $(abspath scripts/power_activity.cpp) \
	    > $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; exit 1; }; \
	    echo "power_estimate: $(POWER_STAGE).v built in $$(( $$(date +%s) - start )) s"
	@mv $(POWER_DIR)/obj/power_bench $(POWER_DIR)/power_bench && rm -rf $(POWER_DIR)/obj $(POWER_DIR)/netlist.v
	@start=$$(date +%s); $(call power_run,,$(POWER_DIR)/bench.log,$(POWER_DIR)/counts.run); \
	    echo "power_estimate: workload run in $$(( $$(date +%s) - start )) s"
	@mv $(POWER_DIR)/counts.run $@

power-estimate: $(POWER_DIR)/counts.txt scripts/power_activity.py scripts/power_estimate.tcl scripts/power_summary.py
	@mkdir -p $(POWER_OUT)/reports
	@python3 scripts/power_activity.py --counts $< --out $(POWER_DIR)/activity.txt
	@POWER_ACTIVITY=$(POWER_DIR)/activity.txt POWER_TABLE=$(POWER_REPORT)_instances.tsv POWER_FACTS=$(POWER_DIR)/facts.txt \
	    POWER_UNANNOTATED=$(POWER_REPORT)_unannotated.txt $(POWER_LAYOUT) > $(POWER_DIR)/power.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/power.log; exit 1; }
	@python3 scripts/power_summary.py --instances $(POWER_REPORT)_instances.tsv --facts $(POWER_DIR)/facts.txt \
	    --activity $(POWER_DIR)/activity.txt --out $(POWER_REPORT).txt

# a run that ends without the bench's PASS, a truncated count file, a
# twentieth of the nets left out of the activity and a summary without its
# units must each fail
POWER_WRONG = $(POWER_DIR)/wrong
power-estimate-fails: $(POWER_DIR)/counts.txt
	@rm -rf $(POWER_WRONG) && mkdir -p $(POWER_WRONG)
	@if ( $(call power_run,+test=workload_unknown,$(POWER_WRONG)/bench.log,$(POWER_WRONG)/counts.txt) ) \
	    > $(POWER_WRONG)/run.txt 2>&1; then echo "power_estimate passed a failed run"; exit 1; fi
	@grep "^power_estimate: FAIL (the workload run did not pass" $(POWER_WRONG)/run.txt \
	    || { cat $(POWER_WRONG)/run.txt; echo "power_estimate missed the failed run"; exit 1; }
	@head -n $$(( $$(wc -l < $<) / 2 )) $< > $(POWER_WRONG)/truncated.txt
	@if python3 scripts/power_activity.py --counts $(POWER_WRONG)/truncated.txt --out $(POWER_WRONG)/truncated_activity.txt \
	    > $(POWER_WRONG)/truncated.log 2>&1; then echo "power_activity passed a truncated count file"; exit 1; fi
	@grep "^power_activity: FAIL (.* is truncated: no end line)" $(POWER_WRONG)/truncated.log \
	    || { cat $(POWER_WRONG)/truncated.log; echo "power_activity missed the truncation"; exit 1; }
	@python3 scripts/power_activity.py --counts $< --out $(POWER_WRONG)/activity.txt > /dev/null
	@awk 'NR <= 2 || NR % 20 != 0' $(POWER_WRONG)/activity.txt > $(POWER_WRONG)/thinned.txt
	@POWER_ACTIVITY=$(POWER_WRONG)/thinned.txt POWER_TABLE=$(POWER_WRONG)/instances.tsv POWER_FACTS=$(POWER_WRONG)/facts.txt \
	    POWER_UNANNOTATED=$(POWER_WRONG)/unannotated.txt $(POWER_LAYOUT) > $(POWER_WRONG)/power.log 2>&1 \
	    || { tail -5 $(POWER_WRONG)/power.log; exit 1; }
	@if python3 scripts/power_summary.py --instances $(POWER_WRONG)/instances.tsv --facts $(POWER_WRONG)/facts.txt \
	    --activity $(POWER_WRONG)/thinned.txt --out $(POWER_WRONG)/summary.txt > $(POWER_WRONG)/summary.log 2>&1; then \
	    echo "power_estimate passed a thinned activity"; exit 1; fi
	@grep "^power_estimate: FAIL ([0-9]* of [0-9]* pins unannotated, over 1%)" $(POWER_WRONG)/summary.log \
	    || { tail -3 $(POWER_WRONG)/summary.log; echo "power_estimate missed the unannotated pins"; exit 1; }
	@sed '/^by unit/,/^$$/d' $(POWER_WRONG)/summary.txt > $(POWER_WRONG)/no_units.txt
	@if python3 scripts/power_summary.py --check $(POWER_WRONG)/no_units.txt > $(POWER_WRONG)/no_units.log 2>&1; then \
	    echo "power_estimate passed a summary without units"; exit 1; fi
	@grep "^power_estimate: FAIL (.* has no section by unit)" $(POWER_WRONG)/no_units.log \
	    || { cat $(POWER_WRONG)/no_units.log; echo "power_estimate missed the missing units"; exit 1; }
	@echo "power_estimate fails on a failed run, a truncated count file, unannotated pins and a summary without units, as it must"

# one spare moved, one resized, one removed and four spare inputs moved off
# their ties or clock on the placed block must fail the spare check
.PHONY: spare-check-fails
spare-check-fails: $(RESULTS)/3_place.odb
	@mkdir -p $(OWN)
	@SPARE_DATABASE=$(RESULTS)/3_place.odb SPARE_RECORD=$(RESULTS)/spares.txt SPARE_REPORT=$(OWN)/spares_edited.txt \
	    $(RUN_LAYOUT) tests/own_checks/spare_edits.tcl > $(OWN)/spare_check_wrong.log 2>&1 \
	    || { tail -5 $(OWN)/spare_check_wrong.log; exit 1; }
	@for what in "spare_g00_inv_1_0 moved" "spare_g01_nand2_1_0 resized" "spare_g02_nor2_1_0 removed" \
	    "spare_g23_nand2_1_0/A not on its group's tie low" "spare_g10_nor2_1_0/B not on its group's tie low" \
	    "spare_g30_sdfrbpq_1_0/CLK not on its group's clock gate" "spare_g32_slgcp_1_0/CLK clocked from hclk" \
	    "spare_g31_sdfrbpq_1_0/RESET_B not on its group's tie high"; do \
	    grep -F "  $$what" $(OWN)/spares_edited.txt || { echo "spare check missed: $$what"; exit 1; }; done
	@SPARE_DATABASE=$(RESULTS)/3_place.odb SPARE_RECORD=$(RESULTS)/spares.txt SPARE_REPORT=$(OWN)/spares_used.txt \
	    SPARE_USED=$(OWN)/spares_used.list $(RUN_LAYOUT) tests/own_checks/spare_use.tcl > $(OWN)/spare_use.log 2>&1 \
	    || { tail -5 $(OWN)/spare_use.log; exit 1; }
	@grep "^spares used: 1134 recorded, 0 differences" $(OWN)/spare_use.log || { echo "spare check failed a listed used spare"; exit 1; }
	@grep -F "  spare_g05_nand2_1_0/Y connected" $(OWN)/spares_used.txt || { echo "spare check missed an unlisted used spare"; exit 1; }
	@SPARE_DATABASE=$(RESULTS)/3_place.odb SPARE_RECORD=$(RESULTS)/spares.txt SPARE_REPORT=$(OWN)/spares_flop_used.txt \
	    SPARE_USED=$(OWN)/spares_flop_used.list $(RUN_LAYOUT) tests/own_checks/spare_flop_use.tcl > $(OWN)/spare_flop_use.log 2>&1 \
	    || { tail -5 $(OWN)/spare_flop_use.log; exit 1; }
	@grep "^used-spare check, plain use: .*holds off" $(OWN)/spare_flop_use.log && grep "^spares flop_used: 1134 recorded, 0 differences" \
	    $(OWN)/spare_flop_use.log || { echo "spare flop use not checked as it must be"; exit 1; }
	@echo "the spare check fails on spares moved, resized, removed, off their ties or clock, or used unlisted, and on a flop used behind its closed gate, as it must"

# hand-off views of a final routed block: GDS, abstract, netlists, SPEF and
# Liberty at each corner, and stand-alone constraints of both modes; $(1) is
# the block's results folder
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
view_files = $(1)/views/$(DESIGN).gds $(1)/views/$(DESIGN).lef $(1)/views/$(DESIGN).v $(1)/views/$(DESIGN)_pg.v \
    $(foreach corner,$(VIEW_CORNERS),$(1)/views/$(DESIGN)_$(corner).spef $(1)/views/$(DESIGN)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(1)/views/$(DESIGN)_$(mode).sdc)
VIEWS := $(RESULTS)/views
VIEW_FILES := $(call view_files,$(RESULTS))
COMMITTED_VIEWS := views/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),views/$(DESIGN)_$(corner).lib)

define view_rules
$(1)/views/$(DESIGN).gds: $(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(1)/views.stamp: $(1)/6_final.odb $(BLOCK)/views.tcl $(LAYOUT_COMMON) FORCE
	$$(stamp)
$(1)/views/$(DESIGN).lef $(1)/views/$(DESIGN).v $(1)/views/$(DESIGN)_pg.v $(foreach corner,$(VIEW_CORNERS),$(1)/views/$(DESIGN)_$(corner).spef) &: $(1)/views.stamp
	@mkdir -p $(1)/logs
	RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports $$(RUN_LAYOUT) $(BLOCK)/views.tcl > $(1)/logs/7_views.log 2>&1 || { tail -20 $(1)/logs/7_views.log; exit 1; }
$(1)/views/$(DESIGN)_func.sdc $(1)/views_liberty.sdc &: $(1)/views/$(DESIGN)_slow.spef $(BLOCK)/views_sdc.tcl $(LAYOUT_COMMON)
	RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports VIEW_MODE=func $$(RUN_LAYOUT) $(BLOCK)/views_sdc.tcl > $(1)/logs/7_views_func.log 2>&1 || { tail -20 $(1)/logs/7_views_func.log; exit 1; }
$(1)/views/$(DESIGN)_shift.sdc: $(1)/views/$(DESIGN)_slow.spef $(BLOCK)/views_sdc.tcl $(LAYOUT_COMMON)
	RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports VIEW_MODE=shift $$(RUN_LAYOUT) $(BLOCK)/views_sdc.tcl > $(1)/logs/7_views_shift.log 2>&1 || { tail -20 $(1)/logs/7_views_shift.log; exit 1; }
$(1)/views/$(DESIGN)_%.lib: $(1)/views/$(DESIGN)_%.spef $(1)/views_liberty.sdc $(BLOCK)/views_liberty.tcl $(BLOCK)/taps.tcl $(LAYOUT_COMMON)
	RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports VIEW_CORNER=$$* $$(RUN_LAYOUT) $(BLOCK)/views_liberty.tcl > $(1)/logs/7_views_$$*.log 2>&1 || { tail -20 $(1)/logs/7_views_$$*.log; exit 1; }
	@sed -n '/^clock /,$$$$p' $(1)/logs/7_views_$$*.log
endef
$(eval $(call view_rules,$(RESULTS)))

views: $(VIEW_FILES)

# the committed abstract and Liberty views, which the sign-off holds equal to
# the built ones
views-update: $(COMMITTED_VIEWS)
views/%: $(VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

floorplan: $(RESULTS)/2_2_scan.odb
pdn: $(RESULTS)/2_3_pdn.odb
place: $(RESULTS)/3_place.odb
shift: $(REPORTS)/shift_summary.txt
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb $(REPORTS)/route_estimate.txt
eco: $(RESULTS)/5_2_eco.odb
final: $(RESULTS)/6_final.gds doc/layout.png doc/layout_small.png doc/congestion.png $(SPARE_REPORT) $(REPORTS)/route_estimate.txt

# the whole sign-off on a build from nothing, on 8 threads
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which
# later whole runs are held to; then the project's own layout checks. Release
# 3.0's final DEF is rebuilt first, since the outline, pins and pin order are
# held to it, and release 2.1's synthesised netlist, on which the kept-write
# netlist test must fail
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) clean
	$(MAKE) release-def RELEASE=ojai_mpt-3.0
	$(MAKE) release-synth RELEASE=ojai_mpt-2.1
	$(MAKE) final views
	@signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN); verdict=$$?; \
	    $(MAKE) -k own-layout-checks; own=$$?; \
	    echo "sign-off command exit $$verdict, own checks exit $$own"; \
	    [ $$verdict -eq 0 ] && [ $$own -eq 0 ]

# the views' checks (below)
VIEW_CHECKS := check-views-lef check-views-lef-fails check-views-liberty check-views-liberty-fails \
    check-views-sdc check-views-sdc-fails

# the project's own checks of what the sign-off command does not measure,
# each beside the run that shows it failing on a bad input
own-layout-checks: check-floorplan check-floorplan-fails check-constants check-constants-fails reset-xcheck reset-xcheck-fails scan-shift-sim \
    scan-shift-sim-fails rc-correlation rc-correlation-fails stage-drift stage-drift-fails spare-report-fails \
    kept-write-netlist-sim kept-write-netlist-sim-fails $(VIEW_CHECKS) clear-timing clear-timing-fails table-reset-check

# CI: synthesis and the flow through placement, which stops on a name in the
# SDC that matches nothing, an unconstrained endpoint, a misplaced macro, a
# loose supply or a changed spare; the shift mode's constraints on the placed
# design; then the floorplan and scan figures, and the spare check failing
ci-flow: place shift check-floorplan check-floorplan-fails spare-check-fails

# floorplan and scan targets
check-floorplan: $(RESULTS)/3_place.odb
	$(RUN_LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	@grep -q "^floorplan check: PASS" $(LOGS)/check_floorplan.log

# the check must fail, item by item, on deliberately wrong flow settings, on
# release 1.x's outline and on a buffer and an inverter planted behind tie cells
check-floorplan-fails: $(RESULTS)/3_place.odb
	@mkdir -p $(LOGS)
	@if CHECK_SETTINGS=tests/floorplan/wrong_settings.tcl CHECK_EDIT=tests/floorplan/constant_repeaters.tcl \
	    $(RUN_LAYOUT) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_wrong.log 2>&1; then \
	    echo "check_floorplan passed wrong settings"; exit 1; fi
	@for item in "die area" "signal layers" "guard band placement" "scan chain 6" "constant repeaters  *2 " "spare ties  *1 "; do \
	    grep "^$$item .*FAIL" $(LOGS)/check_floorplan_wrong.log || { echo "check_floorplan missed: $$item"; exit 1; }; done
	@echo "check_floorplan fails on wrong settings and planted repeaters, as it must"

early: $(RESULTS)/3_place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff/$(DESIGN).early

clean:
	rm -rf $(RESULTS) $(KIT)

# reference model: its own checks, and the committed cases as it writes them
model-check:
	python3 model/gen_cases.py --check

cases-check:
	python3 model/gen_cases.py
	git diff --exit-code --stat tests/cases

# the drift check must fail on the rotation it replaced, cmul with (32767, +/-step)
.PHONY: model-drift-fails
model-drift-fails:
	@mkdir -p $(BUILD)
	@if python3 model/gen_cases.py --drift tests/model/cmul_rotation.py > $(BUILD)/model_drift_cmul.log 2>&1; then \
	    echo "drift check passed the cmul rotation"; exit 1; fi
	@grep "^drift one sign *(32767, 0) .*FAIL$$" $(BUILD)/model_drift_cmul.log || { echo "drift check missed the shrink"; exit 1; }
	@echo "drift check fails on the cmul rotation, as it must"

# testbench runs in the simulator, one after another
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_FILES := tb/ojai_mpt_tb.sv $(RTL_FILES)

# a run fails on a non-zero exit, a failed assertion or an error line, as
# well as without its BENCH PASS
bench:
	@mkdir -p $(BUILD)/bench
	@failed=0; for run in $(BENCH_RUNS); do \
	    log=$(BUILD)/bench/$$run.log; \
	    $(RUN_SIMULATION) $(BENCH_FILES) $(SIM_MODELS) +test=$$run +period_ns=$(DSP_PERIOD_NS) > $$log 2>&1; status=$$?; \
	    printf '%-14s %s\n' $$run "$$(grep -h 'BENCH\|FIGURE' $$log | tr '\n' ' ')"; \
	    if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL\|AssertFail\|Assertion failed\|^ERROR\|%Error" $$log; then \
	        echo "$$run: FAIL"; grep -m 3 "AssertFail\|Assertion failed\|^ERROR\|%Error" $$log; failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "bench: FAIL ($$failed runs)"; exit 1; }

# a request held back 36 cycles after its weights keeps every result but must
# take the workload run's gate cycles, and both of the backlog run's, over the
# 160 of the specification
SLOW_REQUEST := $(BUILD)/bench/slow_request

gate-cycles-fails:
	@mkdir -p $(SLOW_REQUEST)
	@sed -f tests/bench/slow_request.sed rtl/ojai_sequencer.v > $(SLOW_REQUEST)/ojai_sequencer.v
	@! cmp -s rtl/ojai_sequencer.v $(SLOW_REQUEST)/ojai_sequencer.v || { echo "slow request not planted"; exit 1; }
	@$(RUN_SIMULATION) tb/ojai_mpt_tb.sv $(filter-out rtl/ojai_sequencer.v,$(RTL_FILES)) $(SLOW_REQUEST)/ojai_sequencer.v \
	    $(SIM_MODELS) +test=workload +period_ns=$(DSP_PERIOD_NS) > $(SLOW_REQUEST)/workload.log 2>&1; \
	    grep -q "^BENCH PASS" $(SLOW_REQUEST)/workload.log || { echo "workload run failed on the slowed request"; exit 1; }; \
	    cycles=$$(sed -n 's/^FIGURE gate_cycles //p' $(SLOW_REQUEST)/workload.log); \
	    [ -n "$$cycles" ] || { echo "workload run printed no gate cycles"; exit 1; }; \
	    [ $$cycles -gt 160 ] || { echo "workload run gives $$cycles gate cycles with a slowed request"; exit 1; }; \
	    echo "workload run gives $$cycles gate cycles with a slowed request, over 160 as it must"
	@$(RUN_SIMULATION) tb/ojai_mpt_tb.sv $(filter-out rtl/ojai_sequencer.v,$(RTL_FILES)) $(SLOW_REQUEST)/ojai_sequencer.v \
	    $(SIM_MODELS) +test=backlog +period_ns=$(DSP_PERIOD_NS) > $(SLOW_REQUEST)/backlog.log 2>&1; \
	    if grep -q "^BENCH PASS" $(SLOW_REQUEST)/backlog.log; then echo "backlog run passed the slowed request"; exit 1; fi
	@for figure in backlog_gate_cycles reference_gate_cycles; do \
	    cycles=$$(sed -n "s/^FIGURE $$figure //p" $(SLOW_REQUEST)/backlog.log); \
	    [ -n "$$cycles" ] || { echo "backlog run printed no $$figure"; exit 1; }; \
	    [ $$cycles -gt 160 ] || { echo "backlog run gives $$figure $$cycles with a slowed request"; exit 1; }; \
	    echo "backlog run gives $$figure $$cycles with a slowed request, over 160 as it must"; done

# the calibrator alone against the model: every table word that 4,400 passes
# write back, in the simulator and in Verilator
CALIBRATOR := $(BUILD)/calibrator
CALIBRATOR_VECTORS := $(CALIBRATOR)/vectors
CALIBRATOR_BENCH := tests/calibrator/calibrator_tb.sv rtl/ojai_clock_gate.v
# the calibrator of commit 4f3a6ee, before the shears, whose turn is cmul with
# (32767, +/-step); a copy is kept in tests/ so that a shallow clone has it
CALIBRATOR_CMUL := tests/calibrator/ojai_calibrator_cmul.v

.PHONY: calibrator-sim calibrator-sim-fails

$(CALIBRATOR_VECTORS)/expected.hex: tests/calibrator/calibrator_vectors.py model/ojai_model.py
	@mkdir -p $(CALIBRATOR)
	python3 tests/calibrator/calibrator_vectors.py --out $(CALIBRATOR_VECTORS) > $(CALIBRATOR)/vectors.log 2>&1 \
	    || { cat $(CALIBRATOR)/vectors.log; exit 1; }
	@cat $(CALIBRATOR)/vectors.log

# $(1) the calibrator's source, $(2) the folder of the logs and exit codes
define calibrator_runs
	@rm -rf $(2) && mkdir -p $(2)
	@$(RUN_CALIBRATOR_SIM) $(CALIBRATOR_BENCH) $(1) $(SIM_MODELS) +vectors=$(CALIBRATOR_VECTORS) \
	    > $(2)/simulator.log 2>&1; echo $$? > $(2)/simulator.exit
	@{ $(VERILATE_CALIBRATOR) -Mdir $(abspath $(2))/verilator -o calibrator_tb $(CALIBRATOR_BENCH) $(1) $(SIM_MODELS) \
	    && $(2)/verilator/calibrator_tb +vectors=$(CALIBRATOR_VECTORS); } > $(2)/verilator.log 2>&1; \
	    echo $$? > $(2)/verilator.exit
endef

calibrator-sim: $(CALIBRATOR_VECTORS)/expected.hex
	$(call calibrator_runs,rtl/ojai_calibrator.v,$(CALIBRATOR)/rtl)
	@failed=0; for run in simulator verilator; do \
	    log=$(CALIBRATOR)/rtl/$$run.log; echo "== $$run"; \
	    grep "^ERROR\|^run \|^magnitude \|^calibrator_sim:" $$log || tail -5 $$log; \
	    if [ "$$(cat $(CALIBRATOR)/rtl/$$run.exit)" != 0 ] || ! grep -q "^calibrator_sim: PASS" $$log; then \
	        failed=$$((failed + 1)); fi; done; \
	[ $$failed -eq 0 ] || { echo "calibrator-sim: FAIL ($$failed of 2 runs)"; exit 1; }

# the cmul turn must mismatch the model and lose magnitude at step 16
calibrator-sim-fails: $(CALIBRATOR_VECTORS)/expected.hex
	@mkdir -p $(CALIBRATOR)/cmul
	@cp $(CALIBRATOR_CMUL) $(CALIBRATOR)/cmul/ojai_calibrator.v
	@! cmp -s rtl/ojai_calibrator.v $(CALIBRATOR)/cmul/ojai_calibrator.v || { echo "cmul calibrator equals the RTL"; exit 1; }
	$(call calibrator_runs,$(CALIBRATOR)/cmul/ojai_calibrator.v,$(CALIBRATOR)/cmul/runs)
	@for run in simulator verilator; do \
	    log=$(CALIBRATOR)/cmul/runs/$$run.log; echo "== $$run"; \
	    [ "$$(cat $(CALIBRATOR)/cmul/runs/$$run.exit)" != 0 ] || { echo "$$run passed the cmul turn"; exit 1; }; \
	    grep -m 1 "^ERROR .* coefficient" $$log || { tail -5 $$log; echo "$$run found no coefficient mismatch"; exit 1; }; \
	    grep "^magnitude \|^calibrator_sim: FAIL" $$log || { echo "$$run gave no verdict"; exit 1; }; \
	    loss=$$(sed -n 's/^magnitude step 16: .* RTL [0-9.]* (-\([0-9.]*\)%).*/\1/p' $$log); \
	    awk -v loss="$$loss" 'BEGIN { exit !(loss >= 4.0) }' || { echo "$$run lost no 4% at step 16"; exit 1; }; done
	@echo "the calibrator unit test fails on the cmul turn, as it must"

# the bank_traffic run must fail when the host's steering turns no longer wait
# for the weight former's reads
STEER_TURNS := $(BUILD)/bench/steer_turns

steer-turns-fails:
	@mkdir -p $(STEER_TURNS)
	@sed -f tests/bench/steer_turns.sed rtl/ojai_regs.v > $(STEER_TURNS)/ojai_regs.v
	@! cmp -s rtl/ojai_regs.v $(STEER_TURNS)/ojai_regs.v || { echo "steering turn fault not planted"; exit 1; }
	@$(RUN_SIMULATION) tb/ojai_mpt_tb.sv $(filter-out rtl/ojai_regs.v,$(RTL_FILES)) $(STEER_TURNS)/ojai_regs.v \
	    $(SIM_MODELS) +test=bank_traffic +period_ns=$(DSP_PERIOD_NS) > $(STEER_TURNS)/bank_traffic.log 2>&1; \
	    if grep -q "^BENCH PASS" $(STEER_TURNS)/bank_traffic.log; then echo "bank_traffic run passed the fault"; exit 1; fi
	@grep -m1 "steering half" $(STEER_TURNS)/bank_traffic.log || { echo "bank_traffic run failed elsewhere"; exit 1; }
	@echo "bank_traffic run fails when the host's steering turns meet the weight reads, as it must"

# formal proofs that the second mutant draw's survivors are equivalent to the
# RTL, and the same proofs failing on mutants beside them that are not
mutant-proofs:
	@tests/formal/prove_mutants.sh

mutant-proofs-fails:
	@tests/formal/prove_mutants.sh --wrong

# the proofs that CI runs, all of which hold on release 2.0's RTL
HELD_PROOFS := lane_reset lane_discard_reset lane_cal_reset regs_clock report_credit resolve_clock snap_discard steer_read
.PHONY: mutant-proofs-held mutant-proofs-held-fails
mutant-proofs-held:
	@tests/formal/prove_mutants.sh $(HELD_PROOFS)

mutant-proofs-held-fails:
	@tests/formal/prove_mutants.sh --wrong $(HELD_PROOFS)

# the sign-off's functional checks: lock, design description, bench, line and
# branch coverage (from the RTL freeze on), mutants
function:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(DESIGN).function

# own checks
OWN := $(BUILD)/own_checks
SCAN_NETLIST ?= $(RESULTS)/3_place.v
SCAN_STITCH ?= $(LOGS)/3_place.log
XCHECK_DESIGNS := rtl synthesized
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(RESULTS)/1_synth.v
XCHECK_REPORT_RTL = $(filter %/ojai_report.v,$(XCHECK_RTL))

.PHONY: reset-xcheck reset-xcheck-fails scan-shift-sim scan-shift-sim-fails

# control outputs known after each reset, in the RTL and the synthesized netlist
reset-xcheck:
	@mkdir -p $(OWN)
	@failed=0; for design in $(XCHECK_DESIGNS); do \
	    case $$design in rtl) files="$(XCHECK_RTL)";; synthesized) files=$(XCHECK_NETLIST);; esac; \
	    $(RUN_XCHECK) scripts/reset_xcheck.sv $$files $(SIM_MODELS) > $(OWN)/reset_xcheck_$$design.log 2>&1; status=$$?; \
	    echo "== $$design"; sed -n '/^output /,/^reset_xcheck:/p' $(OWN)/reset_xcheck_$$design.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^reset_xcheck: PASS" $(OWN)/reset_xcheck_$$design.log; then failed=$$((failed + 1)); fi; done; \
	if [ $$failed -ne 0 ]; then echo "reset_xcheck: FAIL ($$failed of $(words $(XCHECK_DESIGNS)) designs)"; exit 1; fi; \
	echo "reset_xcheck: PASS"

# the report's valid flop without its reset must leave rpt_valid unknown
reset-xcheck-fails:
	@mkdir -p $(OWN)/no_reset
	@sed 's/^\( *\)rpt_valid <= 1.b0;/\1;/' $(XCHECK_REPORT_RTL) > $(OWN)/no_reset/ojai_report.v
	@! cmp -s $(XCHECK_REPORT_RTL) $(OWN)/no_reset/ojai_report.v || { echo "reset_xcheck fault not planted"; exit 1; }
	@if $(RUN_XCHECK) scripts/reset_xcheck.sv $(filter-out $(XCHECK_REPORT_RTL),$(XCHECK_RTL)) $(OWN)/no_reset/ojai_report.v \
	    $(SIM_MODELS) > $(OWN)/reset_xcheck_wrong.log 2>&1; then echo "reset_xcheck passed a flop without reset"; exit 1; fi
	@grep "^reset_xcheck: FAIL" $(OWN)/reset_xcheck_wrong.log
	@grep -q "^rpt_valid  *[0-9]*  *[1-9]" $(OWN)/reset_xcheck_wrong.log || { echo "reset_xcheck missed rpt_valid"; exit 1; }
	@echo "reset_xcheck fails on a flop without reset, as it must"

# every chain shifts zeros, ones and a pattern through its stitched length
scan-shift-sim: $(SCAN_NETLIST)
	@mkdir -p $(OWN)
	python3 scripts/scan_shift_sim.py --stitch $(SCAN_STITCH) --netlist $(SCAN_NETLIST) --log $(OWN)/scan_shift_sim.log \
	    -- $(RUN_SCAN_SIM) scripts/scan_shift_sim.sv $(SIM_MODELS)

# a scan input tied low in mid-chain must break that chain; the spare flops'
# scan inputs are tied already, so the first other one is taken
scan-shift-sim-fails: $(SCAN_NETLIST)
	@mkdir -p $(OWN)/broken_chain
	@perl -0pe "s/\.SCD\((?!spare_)[^)]*\)/.SCD(1'b0)/" $(SCAN_NETLIST) > $(OWN)/broken_chain/netlist.v
	@! cmp -s $(SCAN_NETLIST) $(OWN)/broken_chain/netlist.v || { echo "scan_shift_sim fault not planted"; exit 1; }
	@if python3 scripts/scan_shift_sim.py --stitch $(SCAN_STITCH) --netlist $(OWN)/broken_chain/netlist.v \
	    --log $(OWN)/scan_shift_sim_wrong.log -- $(RUN_SCAN_SIM) scripts/scan_shift_sim.sv $(SIM_MODELS) \
	    > $(OWN)/scan_shift_sim_wrong.txt 2>&1; then echo "scan_shift_sim passed a broken chain"; exit 1; fi
	@grep "FAIL" $(OWN)/scan_shift_sim_wrong.txt
	@echo "scan_shift_sim fails on a broken chain, as it must"

# the routed checks read the final database and never start the flow that
# makes it: without it they fail
CHECK_RESULTS ?= $(RESULTS)
ROUTED_DB ?= $(CHECK_RESULTS)/6_final.odb
DRIFT_REPORTS ?= $(REPORTS)

.PHONY: rc-correlation rc-correlation-fails rc-trace rc-wiring rc-rules-probe stage-drift stage-drift-fails

# the floorplan check's constant-net item on the final database: no buffer or
# inverter behind a tie cell
check-constants:
	@mkdir -p $(OWN)
	@CONSTANT_DATABASE=$(ROUTED_DB) $(RUN_LAYOUT) scripts/check_constants.tcl > $(OWN)/check_constants.log 2>&1; \
	    $(LAYOUT_LOG_FILTER) $(OWN)/check_constants.log
	@grep -q "^constant check: PASS" $(OWN)/check_constants.log

# a buffer and an inverter planted behind tie cells must both be counted, and
# a logic input moved onto a spare group's tie must fail
check-constants-fails:
	@mkdir -p $(OWN)
	@if CHECK_EDIT=tests/floorplan/constant_repeaters.tcl CONSTANT_DATABASE=$(ROUTED_DB) $(RUN_LAYOUT) \
	    scripts/check_constants.tcl > $(OWN)/check_constants_wrong.log 2>&1; then echo "check_constants passed planted repeaters"; exit 1; fi
	@grep "^constant repeaters  *2 .*FAIL" $(OWN)/check_constants_wrong.log || { echo "check_constants missed the planted repeaters"; exit 1; }
	@grep "^spare ties  *1 .*FAIL" $(OWN)/check_constants_wrong.log || { echo "check_constants missed the load on a spare tie"; exit 1; }
	@echo "check_constants fails on repeaters behind tie cells and on a load of a spare tie, as it must"

# the placement estimate of each long net's wire capacitance against extraction
rc-correlation:
	@mkdir -p $(OWN)
	@RC_DATABASE=$(ROUTED_DB) RC_ROUTE_ESTIMATE=$(REPORTS)/route_estimate.txt OWN_DIR=$(OWN) $(RUN_LAYOUT) scripts/rc_correlation.tcl > $(OWN)/rc_correlation.log 2>&1; \
	    $(LAYOUT_LOG_FILTER) $(OWN)/rc_correlation.log
	@grep -q "^rc_correlation: PASS" $(OWN)/rc_correlation.log

# each long net's estimate error split into a length part and a per-micron
# part on each layer, by kind, length, loads and layer
rc-trace: THREADS := 2
rc-trace:
	@mkdir -p $(OWN)
	@RC_TRACE_STEP=global_route RC_ROUTE_ESTIMATE=$(REPORTS)/route_estimate.txt OWN_DIR=$(OWN) $(RUN_LAYOUT) scripts/rc_trace.tcl \
	    > $(OWN)/rc_trace_global_route.log 2>&1 || { tail -5 $(OWN)/rc_trace_global_route.log; exit 1; }
	@RC_TRACE_STEP=routed RC_DATABASE=$(ROUTED_DB) OWN_DIR=$(OWN) $(RUN_LAYOUT) scripts/rc_trace.tcl \
	    > $(OWN)/rc_trace.log 2>&1 || { tail -5 $(OWN)/rc_trace.log; exit 1; }
	@cat $(OWN)/rc_trace.txt

# the wiring that a routed block's wires see, which the kit's wire estimates
# take from flow/ojai_mpt/wiring.tcl
rc-wiring: THREADS := 2
rc-wiring:
	@mkdir -p $(OWN)
	@RC_TRACE_STEP=wiring RC_DATABASE=$(ROUTED_DB) OWN_DIR=$(OWN) $(RUN_LAYOUT) scripts/rc_trace.tcl \
	    > $(OWN)/rc_wiring.log 2>&1 || { tail -5 $(OWN)/rc_wiring.log; exit 1; }
	@sed -n '/^wiring seen/,$$p' $(OWN)/rc_wiring.log

# the extraction's reading of the kit's rules on test wires, against the
# rules' values that the kit's wire estimates are built from
rc-rules-probe: THREADS := 1
rc-rules-probe:
	@mkdir -p $(OWN)
	@$(RUN_LAYOUT) scripts/rc_rules_probe.tcl > $(OWN)/rc_rules_probe.log 2>&1 || { tail -5 $(OWN)/rc_rules_probe.log; exit 1; }
	@sed -n '/^capacitance/,$$p' $(OWN)/rc_rules_probe.log

# estimates at one and a half times the kit's wire capacitance must miss
rc-correlation-fails:
	@mkdir -p $(OWN)
	@if CHECK_SETTINGS=tests/own_checks/wrong_wire_rc.tcl RC_DATABASE=$(ROUTED_DB) RC_ROUTE_ESTIMATE=$(REPORTS)/route_estimate.txt OWN_DIR=$(OWN) $(RUN_LAYOUT) \
	    scripts/rc_correlation.tcl > $(OWN)/rc_correlation_wrong.log 2>&1; then echo "rc_correlation passed wrong estimates"; exit 1; fi
	@grep "^rc_correlation: FAIL (mean" $(OWN)/rc_correlation_wrong.log || { echo "rc_correlation missed the mean"; exit 1; }
	@echo "rc_correlation fails on wrong estimates, as it must"

# each stage's slack on the signed-off view's 200 worst endpoints, within its guard band
stage-drift:
	@mkdir -p $(OWN)
	@DRIFT_DATABASE=$(ROUTED_DB) DRIFT_REPORTS=$(DRIFT_REPORTS) OWN_DIR=$(OWN) $(RUN_LAYOUT) scripts/stage_drift.tcl \
	    > $(OWN)/stage_drift.log 2>&1; $(LAYOUT_LOG_FILTER) $(OWN)/stage_drift.log
	@grep -q "^stage_drift: PASS" $(OWN)/stage_drift.log

# placement slacks raised by 1 ns, beyond its band of 0.851 ns, must fail
stage-drift-fails:
	@mkdir -p $(OWN)/raised_slack
	@cp $(DRIFT_REPORTS)/*_endpoints.txt $(OWN)/raised_slack/
	@awk '{ printf "%.4f %s\n", $$1 + 1.0, $$2 }' $(DRIFT_REPORTS)/place_endpoints.txt > $(OWN)/raised_slack/place_endpoints.txt
	@if DRIFT_DATABASE=$(ROUTED_DB) DRIFT_REPORTS=$(OWN)/raised_slack OWN_DIR=$(OWN) $(RUN_LAYOUT) scripts/stage_drift.tcl \
	    > $(OWN)/stage_drift_wrong.log 2>&1; then echo "stage_drift passed raised slacks"; exit 1; fi
	@grep "^stage_drift: FAIL.*over the place band" $(OWN)/stage_drift_wrong.log || { echo "stage_drift missed the placement stage"; exit 1; }
	@echo "stage_drift fails on raised placement slacks, as it must"

# An earlier release rebuilt from git archive of its tag in a build folder of
# its own, its final DEF held to the md5 of its release run (runs/releases.txt)
RELEASE ?= ojai_mpt-1.1
RELEASE_DIR := $(BUILD)/release/$(RELEASE)
RELEASE_ROW = $(shell grep "^$(RELEASE) " runs/releases.txt)

.PHONY: release-def
release-def:
	@[ -n "$(RELEASE_ROW)" ] || { echo "release $(RELEASE) is not in runs/releases.txt"; exit 1; }
	@if commit=$$(git rev-parse -q --verify "refs/tags/$(RELEASE)^{commit}"); then \
	    case $$commit in $(word 2,$(RELEASE_ROW))*) ;; *) echo "tag $(RELEASE) is $$commit, not $(word 2,$(RELEASE_ROW))"; exit 1;; esac; \
	    else echo "no tag $(RELEASE) in this clone: the release's commit $(word 2,$(RELEASE_ROW)) is used"; fi
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/src
	git archive --format=tar $(word 2,$(RELEASE_ROW)) | tar -x -C $(RELEASE_DIR)/src
	$(MAKE) -C $(RELEASE_DIR)/src $(word 3,$(RELEASE_ROW)) > $(RELEASE_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_DIR)/make.log; exit 1; }
	@sum=$$(md5sum < $(RELEASE_DIR)/src/$(word 4,$(RELEASE_ROW)) | cut -d' ' -f1); \
	    echo "$(RELEASE): $(word 4,$(RELEASE_ROW)) md5 $$sum, release run $(word 5,$(RELEASE_ROW))"; \
	    [ "$$sum" = "$(word 5,$(RELEASE_ROW))" ] || { echo "release-def $(RELEASE): FAIL"; exit 1; }; \
	    echo "release-def $(RELEASE): PASS"

# an earlier release's synthesised netlist alone, in the same folder, for a
# test that must fail on that release's function
.PHONY: release-synth
release-synth:
	@[ -n "$(RELEASE_ROW)" ] || { echo "release $(RELEASE) is not in runs/releases.txt"; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/src
	git archive --format=tar $(word 2,$(RELEASE_ROW)) | tar -x -C $(RELEASE_DIR)/src
	$(MAKE) -C $(RELEASE_DIR)/src synth > $(RELEASE_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_DIR)/make.log; exit 1; }
	@echo "release-synth $(RELEASE): $(RELEASE_DIR)/src/build/$(DESIGN)/1_synth.v"

# unit tests of single units, each beside its failing run
include $(sort $(wildcard tests/*/unit.mk))

# change orders written as patches to a copy of the RTL
include $(sort $(wildcard eco/*.mk))

# Mutants 4 and 14 of the second draw (--seed 2) on release 2.0 survive the
# testbench: a power bit stuck at 0 in the monopulse unit's zero flag and in
# the merge's peak power. Each unit test must fail on its mutant.
SEED2 := $(BUILD)/seed2_survivors
.PHONY: seed2-survivors-fails
seed2-survivors-fails: $(MONOPULSE_VECTORS)/expected.hex $(MERGE_VECTORS)/cells.txt
	@mkdir -p $(SEED2)
	@sed -f tests/monopulse/mutant_zero_bit.sed rtl/ojai_monopulse.v > $(SEED2)/ojai_monopulse.v
	@sed -f tests/merge/mutant_power_bit.sed rtl/ojai_merge.v > $(SEED2)/ojai_merge.v
	@! cmp -s rtl/ojai_monopulse.v $(SEED2)/ojai_monopulse.v && ! cmp -s rtl/ojai_merge.v $(SEED2)/ojai_merge.v || { echo "mutants not planted"; exit 1; }
	@if $(RUN_UNIT_SIM) monopulse_tb $(MONOPULSE_BENCH) $(SEED2)/ojai_monopulse.v $(SIM_MODELS) +vectors=$(MONOPULSE_VECTORS) \
	    > $(SEED2)/monopulse.log 2>&1; then echo "monopulse unit test passed mutant 4"; exit 1; fi
	@grep -m 1 "^ERROR.* zero 1 " $(SEED2)/monopulse.log || { echo "monopulse unit test failed elsewhere"; exit 1; }
	@if $(RUN_UNIT_SIM) merge_tb $(MERGE_BENCH) $(SEED2)/ojai_merge.v +vectors=$(MERGE_VECTORS) \
	    > $(SEED2)/merge.log 2>&1; then echo "merge unit test passed mutant 14"; exit 1; fi
	@grep -m 1 "^ERROR.* peak cell" $(SEED2)/merge.log || { echo "merge unit test failed elsewhere"; exit 1; }
	@echo "the monopulse and merge unit tests fail on mutants 4 and 14 of the second draw, as they must"

# continuous integration: every step runs even when an earlier one fails, and
# the last line counts them
UNIT_TESTS := monopulse-sim monopulse-sim-fails filter-sim filter-sim-fails filter-full-fails merge-sim merge-sim-fails \
    merge-hold-fails calibrator-lockstep-sim calibrator-lockstep-sim-fails accumulate-sim accumulate-sim-fails report-sim \
    report-sim-fails sequencer-sim sequencer-sim-fails regs-sim regs-sim-fails regs-hold-fails weight-former-sim \
    weight-former-sim-fails lane-sim lane-sim-fails host-cal-sim host-cal-sim-fails host-cal-skip-fails kept-write-sim-fails \
    cal-write-model cal-write-model-fails host-regs-sim host-regs-sim-fails host-regs-edge-fails ahb-wait-sim \
    ahb-wait-sim-fails review-sim review-sim-fails seed2-survivors-fails \
    lockstep-sim lockstep-sim-fails snap-port-sim snap-port-sim-fails lockstep30-sim lockstep30-sim-fails \
    commit-prepared-sim commit-prepared-sim-fails reset-sweep-sim reset-sweep-sim-fails table-reset-check-fails
# continuous integration in four lanes side by side, each a chain of steps
# that share no built file with another lane: the flow to the placed block
# and its checks, the model and testbench checks, the unit tests, and the
# mutant proofs. Every step runs even when an earlier one fails, and the last
# line counts them
# the whole-block lockstep tests run in the checks lane, which is otherwise short
CI_LOCKSTEP := lockstep-sim lockstep-sim-fails lockstep30-sim lockstep30-sim-fails
CI_FLOW := ci-flow equivalence early reset-xcheck reset-xcheck-fails scan-shift-sim scan-shift-sim-fails \
    power-estimate power-estimate-fails table-reset-check
CI_CHECKS := check-tools model-check model-drift-fails cases-check bench function gate-cycles-fails steer-turns-fails \
    memory-enables memory-enables-fails $(CI_LOCKSTEP)
CI_UNITS := calibrator-sim calibrator-sim-fails $(filter-out $(CI_LOCKSTEP),$(UNIT_TESTS))
CI_PROOFS := mutant-proofs-held mutant-proofs-held-fails
CI_STEPS := $(CI_FLOW) $(CI_CHECKS) $(CI_UNITS) $(CI_PROOFS)
CI_LOGS := $(BUILD)/ci

define ci_lane
	{ for step in $(2); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then echo "ci step $$step: PASS"; else echo "ci step $$step: FAIL"; fi; \
	done; } > $(CI_LOGS)/$(1).log 2>&1 &
endef

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory kit
	@$(call ci_lane,flow,$(CI_FLOW)) \
	    $(call ci_lane,checks,$(CI_CHECKS)) \
	    $(call ci_lane,units,$(CI_UNITS)) \
	    $(call ci_lane,proofs,$(CI_PROOFS)) \
	    wait
	@for lane in flow checks units proofs; do echo "==== lane $$lane"; cat $(CI_LOGS)/$$lane.log; done
	@passed=$$(cat $(CI_LOGS)/*.log | grep -c "^ci step .*: PASS$$"); \
	    failed=$$(cat $(CI_LOGS)/*.log | grep -c "^ci step .*: FAIL$$"); \
	    grep -h "^ci step .*: FAIL$$" $(CI_LOGS)/*.log; \
	    echo "$$passed passed, $$failed failed"; \
	    test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

# placement picture for the documents
picture: $(RESULTS)/3_place.odb
	python3 scripts/layout_picture.py $(KIT)/kit.mk $(RESULTS)/3_place.def doc/placement.png

# the hand-off views against the final block, each check beside its failing run
VIEW_OWN = $(OWN)/views
CHECK_VIEWS = $(CHECK_RESULTS)/views
CHECK_VIEW_FILES = $(call view_files,$(CHECK_RESULTS))
CHECK_DEF = $(CHECK_RESULTS)/6_final.def
LIBERTY_CHECK = VIEW_SDC=$(CHECK_RESULTS)/views_liberty.sdc VIEW_DATABASE=$(ROUTED_DB) $(RUN_LAYOUT) scripts/check_views_liberty.tcl

.PHONY: $(VIEW_CHECKS)
$(VIEW_CHECKS): THREADS := 2

# the abstract's outline and pins against the final DEF
check-views-lef: $(CHECK_VIEWS)/$(DESIGN).lef $(CHECK_DEF)
	@mkdir -p $(VIEW_OWN)
	@$(PYTHON) scripts/check_views_lef.py --lef $< --def $(CHECK_DEF) | tee $(VIEW_OWN)/lef_check.log
	@grep -q "^lef_check: PASS" $(VIEW_OWN)/lef_check.log

# a signal pin moved along its edge by one Metal2 pitch must fail
check-views-lef-fails: $(CHECK_VIEWS)/$(DESIGN).lef $(CHECK_DEF)
	@mkdir -p $(VIEW_OWN)/wrong
	@pin=$$($(PYTHON) tests/own_checks/wrong_views.py lef $< $(VIEW_OWN)/wrong/moved_pin.lef --step 0.48) || exit 1; \
	if $(PYTHON) scripts/check_views_lef.py --lef $(VIEW_OWN)/wrong/moved_pin.lef --def $(CHECK_DEF) \
	    > $(VIEW_OWN)/lef_check_wrong.log 2>&1; then echo "lef_check passed a moved pin"; exit 1; fi; \
	grep -F "  $$pin: position differs" $(VIEW_OWN)/lef_check_wrong.log || { echo "lef_check missed pin $$pin"; exit 1; }
	@echo "lef_check fails on a moved pin, as it must"

# each corner's Liberty view against the routed block, port by port
check-views-liberty: $(CHECK_VIEW_FILES)
	@mkdir -p $(VIEW_OWN)
	@failed=0; for corner in $(VIEW_CORNERS); do \
	    VIEW_SIDE=block VIEW_CORNER=$$corner VIEW_SPEF=$(CHECK_VIEWS)/$(DESIGN)_$$corner.spef OWN_DIR=$(VIEW_OWN) $(LIBERTY_CHECK) \
	        > $(VIEW_OWN)/liberty_block_$$corner.log 2>&1; \
	    VIEW_SIDE=model VIEW_CORNER=$$corner VIEW_LIBERTY=$(CHECK_VIEWS)/$(DESIGN)_$$corner.lib OWN_DIR=$(VIEW_OWN) $(LIBERTY_CHECK) \
	        > $(VIEW_OWN)/liberty_$$corner.log 2>&1; \
	    grep -h "^liberty_check\|^  " $(VIEW_OWN)/liberty_block_$$corner.log $(VIEW_OWN)/liberty_$$corner.log; \
	    grep -q "^liberty_check $$corner: PASS" $(VIEW_OWN)/liberty_$$corner.log || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "liberty_check: FAIL ($$failed of $(words $(VIEW_CORNERS)) corners)"; exit 1; fi

# the slow view with one input's setup arcs 30 ps late must fail on that input
check-views-liberty-fails: $(CHECK_VIEW_FILES)
	@mkdir -p $(VIEW_OWN)/wrong
	@pin=$$($(PYTHON) tests/own_checks/wrong_views.py liberty $(CHECK_VIEWS)/$(DESIGN)_slow.lib $(VIEW_OWN)/wrong/late_setup.lib --step 0.03) || exit 1; \
	VIEW_SIDE=block VIEW_CORNER=slow VIEW_SPEF=$(CHECK_VIEWS)/$(DESIGN)_slow.spef OWN_DIR=$(VIEW_OWN)/wrong $(LIBERTY_CHECK) \
	    > $(VIEW_OWN)/liberty_block_wrong.log 2>&1 || { tail -5 $(VIEW_OWN)/liberty_block_wrong.log; exit 1; }; \
	if VIEW_SIDE=model VIEW_CORNER=slow VIEW_LIBERTY=$(VIEW_OWN)/wrong/late_setup.lib OWN_DIR=$(VIEW_OWN)/wrong $(LIBERTY_CHECK) \
	    > $(VIEW_OWN)/liberty_wrong.log 2>&1; then echo "liberty_check passed late setup arcs"; exit 1; fi; \
	grep -F "  $$pin " $(VIEW_OWN)/liberty_wrong.log | grep -F " setup: " || { echo "liberty_check missed $$pin"; exit 1; }
	@echo "liberty_check fails on late setup arcs, as it must"

# each hand-off SDC on the final netlist: every name matched, every endpoint timed
check-views-sdc: $(CHECK_VIEW_FILES)
	@mkdir -p $(VIEW_OWN)
	@failed=0; for mode in $(VIEW_MODES); do \
	    VIEW_MODE=$$mode VIEW_SDC=$(CHECK_VIEWS)/$(DESIGN)_$$mode.sdc VIEW_NETLIST=$(CHECK_VIEWS)/$(DESIGN).v OWN_DIR=$(VIEW_OWN) \
	        $(RUN_LAYOUT) scripts/check_views_sdc.tcl > $(VIEW_OWN)/sdc_$$mode.log 2>&1; \
	    grep -h "^sdc_check\|^  " $(VIEW_OWN)/sdc_$$mode.log; \
	    grep -q "^sdc_check $$mode: PASS" $(VIEW_OWN)/sdc_$$mode.log || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "sdc_check: FAIL ($$failed of $(words $(VIEW_MODES)) modes)"; exit 1; fi

# the functional SDC with its first port renamed must fail
check-views-sdc-fails: $(CHECK_VIEW_FILES)
	@mkdir -p $(VIEW_OWN)/wrong
	@sed '0,/\[get_ports {\([^}]*\)}\]/s//[get_ports {\1_renamed}]/' $(CHECK_VIEWS)/$(DESIGN)_func.sdc > $(VIEW_OWN)/wrong/renamed_port.sdc
	@! cmp -s $(CHECK_VIEWS)/$(DESIGN)_func.sdc $(VIEW_OWN)/wrong/renamed_port.sdc || { echo "sdc_check fault not planted"; exit 1; }
	@if VIEW_MODE=func VIEW_SDC=$(VIEW_OWN)/wrong/renamed_port.sdc VIEW_NETLIST=$(CHECK_VIEWS)/$(DESIGN).v OWN_DIR=$(VIEW_OWN)/wrong \
	    $(RUN_LAYOUT) scripts/check_views_sdc.tcl > $(VIEW_OWN)/sdc_wrong.log 2>&1; then echo "sdc_check passed a renamed port"; exit 1; fi
	@grep "^sdc_check func: FAIL (.* match nothing" $(VIEW_OWN)/sdc_wrong.log || { echo "sdc_check missed the renamed port"; exit 1; }
	@echo "sdc_check fails on a renamed port, as it must"
