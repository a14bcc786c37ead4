source /opt/signoff/sdc.tcl

# clk_dsp
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
set_clock_uncertainty -setup 1.2 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# hclk
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# shift mode: every flop takes its scan input, and the clock gates open
set_case_analysis 1 [get_ports scan_en]
# shift mode: internal resets held off
set_case_analysis 1 [get_ports test_mode]

source constraints/ojai_mpt_common.sdc

# clk_dsp ports: snapshot, gate request, report, reset and chains 0 to 6
set dsp [at_mean_arrival clk_dsp]
set dsp_inputs [get_ports {snap_valid snap_data[*] snap_last snap_tag[*] snap_req_ready rpt_ready rst_dsp_n
    scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_outputs [get_ports {snap_ready snap_req_valid snap_req_data[*] rpt_valid rpt_data[*] rpt_last
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dsp -max 10.0 $dsp_inputs
set_input_delay {*}$dsp -min 0.0 $dsp_inputs
set_output_delay {*}$dsp -max 10.0 $dsp_outputs
set_output_delay {*}$dsp -min 0.0 $dsp_outputs

# hclk ports: AHB-Lite and chain 7
set ahb [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
    scan_in[7]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[7]}]
set_input_delay {*}$ahb -max 10.0 $ahb_inputs
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set_output_delay {*}$ahb -max 10.0 $ahb_outputs
set_output_delay {*}$ahb -min 0.0 $ahb_outputs

# crossings
# the clocks stay asynchronous in shift, and chains never cross between them,
# so the remaining crossing paths are bounded by one shift period
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_dsp]
# the receiving flops resolve any arrival, so the crossings carry no hold check
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]
