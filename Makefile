DESIGN := ojai_mpt
include flow/$(DESIGN)/config.mk
THREADS := 4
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

.PHONY: all kit synth floorplan pdn place shift ci-flow early check-floorplan check-floorplan-fails clean FORCE
all: place

# a stage is redone when the content of its inputs changes: each stamp holds
# their hashes and is rewritten only when one differs
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

KIT_INPUTS := $(FLOW)/kit.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
KIT_FILES := $(KIT)/kit.tcl $(KIT)/kit.mk $(KIT)/rc_slow.tcl $(KIT)/rc_typ.tcl $(KIT)/rc_fast.tcl
SETUP := $(KIT_FILES) $(BLOCK)/setup.tcl

$(KIT)/kit.stamp: $(KIT_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(KIT_INPUTS); echo $(MACROS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT_FILES) &: $(KIT)/kit.stamp
	tclsh $(FLOW)/kit.tcl $(KIT) $(MACROS)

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

# layout stages
LAYOUT_COMMON := $(FLOW)/common.tcl $(SETUP) $(CONSTRAINTS)

$(RESULTS)/floorplan.stamp: $(RESULTS)/1_synth.v $(BLOCK)/floorplan.tcl $(BLOCK)/scan.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(RESULTS)/pdn.stamp: $(RESULTS)/2_2_scan.odb $(BLOCK)/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(RESULTS)/place.stamp: $(RESULTS)/2_3_pdn.odb $(BLOCK)/place.tcl $(BLOCK)/scan.tcl $(BLOCK)/report.tcl $(LAYOUT_COMMON) FORCE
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

floorplan: $(RESULTS)/2_2_scan.odb
pdn: $(RESULTS)/2_3_pdn.odb
place: $(RESULTS)/3_place.odb
shift: $(REPORTS)/shift_summary.txt

# CI: synthesis and the flow through placement, which stops on a name in the
# SDC that matches nothing, an unconstrained endpoint, a misplaced macro or a
# loose supply; the shift mode's constraints on the placed design; then the
# floorplan and scan figures
ci-flow: place shift check-floorplan check-floorplan-fails

# floorplan and scan targets
check-floorplan: $(RESULTS)/3_place.odb
	$(RUN_LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	@grep -q "^floorplan check: PASS" $(LOGS)/check_floorplan.log

# the check must fail, item by item, on deliberately wrong flow settings
check-floorplan-fails: $(RESULTS)/3_place.odb
	@mkdir -p $(LOGS)
	@if CHECK_SETTINGS=tests/floorplan/wrong_settings.tcl $(RUN_LAYOUT) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_wrong.log 2>&1; then \
	    echo "check_floorplan passed wrong settings"; exit 1; fi
	@for item in "signal layers" "guard band placement" "scan chain 6"; do \
	    grep "^$$item .*FAIL" $(LOGS)/check_floorplan_wrong.log || { echo "check_floorplan missed: $$item"; exit 1; }; done
	@echo "check_floorplan fails on wrong settings, as it must"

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

# testbench runs in the simulator, one after another
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_FILES := tb/ojai_mpt_tb.sv $(RTL_FILES)

bench:
	@mkdir -p $(BUILD)/bench
	@for run in $(BENCH_RUNS); do \
	    $(RUN_SIMULATION) $(BENCH_FILES) $(SIM_MODELS) +test=$$run +period_ns=8.51 > $(BUILD)/bench/$$run.log 2>&1; \
	    printf '%-14s %s\n' $$run "$$(grep -h 'BENCH\|FIGURE' $(BUILD)/bench/$$run.log | tr '\n' ' ')"; done

# the sign-off's functional checks: lock, design description, bench, mutants
function:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/$(DESIGN).function

# continuous integration: every step runs even when an earlier one fails, and
# the last line counts them
CI_STEPS := check-tools model-check cases-check function ci-flow equivalence early

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci step $$step: PASS"; \
	    else failed=$$((failed + 1)); echo "ci step $$step: FAIL"; fi; done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# placement picture for the documents
picture: $(RESULTS)/3_place.odb
	python3 scripts/layout_picture.py $(KIT)/kit.mk $(RESULTS)/3_place.def doc/placement.png
