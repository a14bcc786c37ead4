name,figure,value
ojai_mpt,bench_backlog_gate_cycles,159
ojai_mpt,bench_gate_cycles,152
ojai_mpt,bench_reference_gate_cycles,160
ojai_mpt,bench_update_cycles,46
ojai_mpt,cell_area_um2,855631
ojai_mpt,core_area_um2,2.87995e+06
ojai_mpt,die_area_um2,2.90904e+06
ojai_mpt,excepted_endpoints,746
ojai_mpt,exceptions,18
ojai_mpt,hold_slack_ns,0.064476
ojai_mpt,max_delays_ns,47.407
ojai_mpt,period_ns,7.407
ojai_mpt,power_mw,33.2813
ojai_mpt,setup_slack_ns,0.453498
ojai_mpt,synth_cells,40788
ojai_mpt,timed_endpoints,28673
ojai_mpt,wire_length_um,2.88541e+06
ojai_mpt_e4,bench_backlog_gate_cycles,159
ojai_mpt_e4,bench_gate_cycles,152
ojai_mpt_e4,bench_reference_gate_cycles,160
ojai_mpt_e4,bench_update_cycles,46
ojai_mpt_e4,cell_area_um2,846450
ojai_mpt_e4,core_area_um2,2.87995e+06
ojai_mpt_e4,die_area_um2,2.90904e+06
ojai_mpt_e4,excepted_endpoints,752
ojai_mpt_e4,exceptions,18
ojai_mpt_e4,hold_slack_ns,0.05025
ojai_mpt_e4,max_delays_ns,48.51
ojai_mpt_e4,period_ns,8.51
ojai_mpt_e4,power_mw,35.5239
ojai_mpt_e4,setup_slack_ns,0.942859
ojai_mpt_e4,synth_cells,39913
ojai_mpt_e4,timed_endpoints,28475
ojai_mpt_e4,wire_length_um,2.84696e+06
ojai_mpt_eco1,bench_backlog_gate_cycles,159
ojai_mpt_eco1,bench_gate_cycles,152
ojai_mpt_eco1,bench_reference_gate_cycles,160
ojai_mpt_eco1,bench_update_cycles,36
ojai_mpt_eco1,cell_area_um2,1.0067e+06
ojai_mpt_eco1,core_area_um2,3.17698e+06
ojai_mpt_eco1,die_area_um2,3.20753e+06
ojai_mpt_eco1,excepted_endpoints,744
ojai_mpt_eco1,exceptions,18
ojai_mpt_eco1,hold_slack_ns,0.059308
ojai_mpt_eco1,max_delays_ns,48.51
ojai_mpt_eco1,period_ns,8.51
ojai_mpt_eco1,power_mw,43.2845
ojai_mpt_eco1,setup_slack_ns,0.929297
ojai_mpt_eco1,synth_cells,57809
ojai_mpt_eco1,timed_endpoints,30783
ojai_mpt_eco1,wire_length_um,3.34063e+06
