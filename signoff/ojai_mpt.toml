include = "signoff/ojai_mpt.limits.toml"
design = "design.json"

[files]
synth = "build/ojai_mpt/1_synth.v"
def = "build/ojai_mpt/6_final.def"
gds = "build/ojai_mpt/6_final.gds"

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

# release 3.1's own targets: release 3.0's goal of 44,000 synthesised cells
# (it had 41,166), and its 41.34 mW less about a tenth
[[goal]]
figure = "synth_cells"
max = 44000

[[goal]]
figure = "power_mw"
max = 37.0

# the chip keeps the block's slot: outline, pins and pin order as in release
# 3.0's final DEF, which make signoff rebuilds from its commit
[frozen]
start = "build/release/ojai_mpt-3.0/src/build/ojai_mpt/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# outline at the 2.0 RTL freeze: 880,786 um2 of macros and 647,510 um2 of
# logic at 53% give a core of 2,883,577 um2; at 3:2 on the grid of sites and
# rows that is 2,076.00 x 1,387.26 um, and with the core ring the die is
# 2,085.60 x 1,394.82 um, 2,909,037 um2, held here within 2% either side
[[goal]]
figure = "die_area_um2"
min = 2850857
max = 2967217

# the committed hand-off views, remade by 'make views' from the final block
[[rebuilt]]
committed = "views/ojai_mpt.lef"
built = "build/ojai_mpt/views/ojai_mpt.lef"

[[rebuilt]]
committed = "views/ojai_mpt_*.lib"
built = "build/ojai_mpt/views/ojai_mpt_*.lib"
