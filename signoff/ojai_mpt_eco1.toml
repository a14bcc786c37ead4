# Release 1.1: functional ECO 1, the gate schedule, made on release 1.0's
# final database. The design is 1.0's sources with eco/gate_schedule.patch
# applied, and files.synth is that copy synthesised
include = "signoff/ojai_mpt.limits.toml"
design = "eco/ojai_mpt_eco1.json"

[files]
synth = "build/ojai_mpt_eco1/1_synth.v"
def = "build/ojai_mpt_eco1/6_final.def"
gds = "build/ojai_mpt_eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ojai_mpt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ojai_mpt_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after the floorplan"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite's HTRANS[0] tells a sequential from a non-sequential transfer; the slave serves both alike and reads only HTRANS[1]"

# clock-domain crossings, all inside the host handshake
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_reset_sync_dsp.stage1", "u_reset_sync_dsp.stage2"]
modes = ["func"]
reason = "outside asynchronous reset, released through the two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.busy"]
reason = "four-phase handshake: request into clk_dsp, acknowledge and busy into hclk, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_cdc.alive"]
reason = "the clk_dsp domain's reset state, synchronised into hclk so that waiting accesses end with ERROR"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_addr", "u_cdc.held_wdata"]
to = ["u_cdc.host_write", "u_cdc.host_addr", "u_cdc.host_wdata"]
reason = "held access, written only while the handshake is idle and captured in clk_dsp on the first sight of the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_data"]
to = ["u_ahb_slave.read_data"]
reason = "held read data, captured in hclk on the synchronised acknowledge"

# The kit's extra DRC rules run on one core and took 3 h 13 min on this die
# in the first whole run, where they passed; a release above 10,000 cells
# leaves them out, and so do these runs (the command prints it each time)
[decks]
extra_rules = false

# the hand-off views of the changed block: the abstract must equal release
# 1.0's, and the Liberty views are the block's own
[[rebuilt]]
committed = "views/ojai_mpt.lef"
built = "build/ojai_mpt_eco1/views/ojai_mpt.lef"

[[rebuilt]]
committed = "views/eco1/ojai_mpt_*.lib"
built = "build/ojai_mpt_eco1/views/ojai_mpt_*.lib"

# The change keeps 1.0's ports, pins and outline, every placed cell and the
# clock tree. Three cells are added in fill, and the register that held the
# end of the weight job takes the RTL's new name (weight_done to weight_issue)
[frozen]
start = "build/ojai_mpt/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_weight_former.weight_done$_DFF_PP0_", "u_weight_former.weight_issue$_DFF_PP0_"]
reason = "the renamed register keeps its master, place and clock pin"

# the ECO's own targets: one gate every 160 cycles for the backlog case and
# for every gate a calibrating reference gate, at 64 cycles of map latency
[[goal]]
figure = "bench_backlog_gate_cycles"
max = 160

[[goal]]
figure = "bench_reference_gate_cycles"
max = 160
