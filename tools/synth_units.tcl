# gatesyn script: the synthesis of tools/synth.tcl with each unit kept as a
# module of its own, for the per-unit table of cells, flops and area
source $env(KIT_DIR)/kit.tcl
set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $env(THREADS)
read_liberty $kit(libs,slow)
read_lef [list $kit(tech_lef) $kit(cell_lef) {*}$kit(macro_lefs)]
set_dont_use $kit(dont_use)
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# every unit below the top stays a module with its own ports
set_keep_hierarchy -in_place {ojai_snap_port ojai_snap_ctrl ojai_lane ojai_accumulate ojai_merge ojai_monopulse
    ojai_weight_former ojai_calibrator ojai_sequencer ojai_filter ojai_report ojai_regs ojai_cdc_handshake ojai_ahb_slave}

read_rtl -top $env(DESIGN) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FUNC)
source $env(BLOCK_DIR)/setup.tcl
apply_stage_margins synthesis $env(SDC_FUNC)

synthesize -effort max
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_units.txt
report_design_area > $reports/synth_area.txt
