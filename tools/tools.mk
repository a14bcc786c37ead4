# synthesis: gatesyn
SYNTH_SCRIPT := tools/synth.tcl
RUN_SYNTHESIS = gatesyn $(SYNTH_SCRIPT)

# layout stages: laypnr, on OpenROAD's commands
RUN_LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

define run_layout
	@mkdir -p $(LOGS)
	@echo "$(1): $(LOGS)/$(2).log"
	@start=$$(date +%s); $(RUN_LAYOUT) $(BLOCK)/$(1).tcl > $(LOGS)/$(2).log 2>&1 \
	    || { grep -n "ERROR\|Error" $(LOGS)/$(2).log | tail -5; tail -5 $(LOGS)/$(2).log; exit 1; }; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# simulation: poppy
SIMULATOR := poppy

# equivalence: eqcheck proves the placed netlist against the RTL, in functional
# mode (scan_en at 0, scan outputs off both sides); it refuses links and inputs
# in its own folder, so it runs in the build folder's real path
EQ_DIR = $(realpath $(RESULTS))/eqcheck
EQ_BUDGET_S := 1800

.PHONY: equivalence check-tools
equivalence: $(RESULTS)/3_place.odb
	$(if $(realpath $(RESULTS)),,$(error no folder $(RESULTS)))
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in $(LOGS)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(KIT_LIBS_SLOW)) --remove-port scan_out \
	    --threads $(THREADS) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES) \
	    > $(LOGS)/eqcheck_ref.log 2>&1 || { tail -20 $(LOGS)/eqcheck_ref.log; exit 1; }
	EQ_NETLIST=$(EQ_DIR)/in/net.v $(RUN_LAYOUT) tools/eqcheck_netlist.tcl \
	    > $(LOGS)/eqcheck_netlist.log 2>&1 || { tail -20 $(LOGS)/eqcheck_netlist.log; exit 1; }
	cp -r $(RESULTS)/synth_stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(EQ_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_dsp', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,
EQ_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(KIT_LIBS_SLOW),'$(lib)')))

# the tools that the steps above need, and the sign-off command
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck signoff; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools: gatesyn laypnr poppy eqcheck signoff found"

# the testbench's runs in the simulator, four-state, with the kit's memory models
SIM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,$(addsuffix .v,$(MACROS)) \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
RUN_SIMULATION = poppy sim +define+FUNCTIONAL --top ojai_mpt_tb

# own checks in the simulator, four-state; netlists run on the kit's cell
# models without their specify blocks
RUN_XCHECK = poppy sim -nospecify +define+FUNCTIONAL --top reset_xcheck
RUN_SCAN_SIM = poppy sim -nospecify +define+FUNCTIONAL --threads $(THREADS) --top scan_shift_sim

# the calibrator unit test, four-state in the simulator and two-state in
# Verilator, which ignores the cell models' specify blocks. The target adds
# Verilator's build folder (-Mdir) and binary (-o)
RUN_CALIBRATOR_SIM = poppy sim +define+FUNCTIONAL --threads 1 --top calibrator_tb
VERILATE_CALIBRATOR = verilator --binary --timing -j 2 -Wno-SPECIFYIGN +define+FUNCTIONAL --top-module calibrator_tb

# the layout tool's own chatter, left out where a check prints its log
LAYOUT_LOG_FILTER = grep -v '^\[INFO\|^read \|^generated-by: \|^\[WARNING GRT-0281'

# synthesis with each unit kept as a module, for the per-unit table
SYNTH_UNITS_SCRIPT := tools/synth_units.tcl
RUN_SYNTHESIS_UNITS = gatesyn $(SYNTH_UNITS_SCRIPT)

# unit tests: a unit's own bench, four-state in the simulator on one thread,
# and two-state in Verilator; each is followed by the bench's top module
RUN_UNIT_SIM = poppy sim +define+FUNCTIONAL --threads 1 --top
VERILATE_UNIT = verilator --binary --timing -j 2 -Wno-SPECIFYIGN +define+FUNCTIONAL --top-module
