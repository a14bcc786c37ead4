source /opt/signoff/sdc.tcl

# clk_dsp
create_clock -name clk_dsp -period 7.407 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.2222 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# hclk
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# functional mode: scan shift off, and the clock gates' test enable low
set_case_analysis 0 [get_ports scan_en]
# functional mode: the internal resets follow the reset synchronisers
set_case_analysis 0 [get_ports test_mode]

source constraints/ojai_mpt_common.sdc

# snapshot and gate request
set dsp [at_mean_arrival clk_dsp]
set snapshot_inputs [get_ports {snap_valid snap_data[*] snap_last snap_tag[*] snap_req_ready}]
set snapshot_outputs [get_ports {snap_ready snap_req_valid snap_req_data[*]}]
set_input_delay {*}$dsp -max 5.5 $snapshot_inputs
set_input_delay {*}$dsp -min 0.0 $snapshot_inputs
set_output_delay {*}$dsp -max 5.5 $snapshot_outputs
set_output_delay {*}$dsp -min 0.0 $snapshot_outputs

# report
set report_inputs [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_input_delay {*}$dsp -max 3.8 $report_inputs
set_input_delay {*}$dsp -min 0.0 $report_inputs
set_output_delay {*}$dsp -max 3.8 $report_outputs
set_output_delay {*}$dsp -min 0.0 $report_outputs

# AHB-Lite, with ahb_hresetn released synchronously to hclk
set ahb [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb -max 10.0 $ahb_inputs
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set_output_delay {*}$ahb -max 10.0 $ahb_outputs
set_output_delay {*}$ahb -min 0.0 $ahb_outputs

# scan ports
# the chains carry no data in the functional mode, so their ports have no
# budget there: each path is only bounded by one period, without a hold check
set_max_delay 7.407 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 7.407 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# crossings
# every crossing is a handshake with held data or a two-flop synchroniser, so
# its paths are bounded by one clk_dsp period instead of timed against either clock
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_dsp]
# the receiving flops resolve any arrival, so the crossings carry no hold check
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]

# rst_dsp_n
# the reset arrives at any time and ojai_reset_sync takes it on clk_dsp, so
# its wire to the synchroniser is bounded by one period and has no hold check
set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]
