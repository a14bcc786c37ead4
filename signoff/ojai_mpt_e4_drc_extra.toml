include = "signoff/ojai_mpt.limits.toml"
design = "eco/ojai_mpt_e4.json"

# the extra rules took 193 minutes on one core on the layout of run 09 and
# ran into the command's 180-minute time-out on the release layout, so the
# time-outs are doubled; the release layout then passed in 209 minutes
patience = 2

[files]
synth = "build/ojai_mpt_e4/1_synth.v"
def = "build/ojai_mpt_e4/6_final.def"
gds = "build/ojai_mpt_e4/6_final.gds"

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

# the kit's extra DRC rules on release 2.2's layout, run once, on one core,
# with --only drc (about three hours on this die)
[decks]
extra_rules = true
