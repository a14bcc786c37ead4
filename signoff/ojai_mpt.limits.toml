# Ojai-MPT, the specification's limits for the block ojai_mpt
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells at two lanes
cells = 62000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# clocks, functional mode: clk_dsp at the 135 MHz speed grade and hclk at
# 50 MHz, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.2222]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# snapshot and gate-request ports. The map's SRAM read and the cross-die
# route in front of them take the same time at either speed grade, so the
# budgets stay in nanoseconds, as does the report port's
[[timing.port]]
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

# report port
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

# AHB-Lite on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift, a quarter of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# drivers and loads of the remaining ports, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# one gate every 160 cycles sustained, from the workload run
[[goal]]
figure = "bench_gate_cycles"
max = 160

# track update within 48 cycles of a gate's last sample, without contention
[[goal]]
figure = "bench_update_cycles"
max = 48

# the same rate for every share of reference tracks: the backlog case and
# every gate a calibrating reference gate, at 64 cycles of map latency
[[goal]]
figure = "bench_backlog_gate_cycles"
max = 160

[[goal]]
figure = "bench_reference_gate_cycles"
max = 160

# outline: release 2.0's, taken from its frozen netlist at 53% starting
# utilisation and about 3:2 (2,085.60 x 1,394.82 um = 2,909,037 um2), held
# within 2% either side (2,850,856 to 2,967,217 um2)
[[goal]]
figure = "die_area_um2"
min = 2850856
max = 2967217
