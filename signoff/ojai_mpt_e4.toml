# Release 2.2: design review E4's fix as a metal-only change on release
# 2.1's final database. The design is release 2.1's sources with
# eco/e4_cal_write_hold.patch applied, and files.synth is that copy
# synthesised
include = "signoff/ojai_mpt.limits.toml"
design = "eco/ojai_mpt_e4.json"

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

# The kit's extra DRC rules run on one core and took 3 h 13 min on this die
# in the first whole run, where they passed; a release above 10,000 cells
# leaves them out, and so do these runs (the command prints it each time)
[decks]
extra_rules = false

# The change keeps every cell of release 2.1 in its place, fill included,
# and joins spare cells of the base by the metal layers alone. The layers
# above Metal4 carry the supply grid and the upper signal wiring, and are
# held to release 2.1's too
[frozen]
start = "build/ojai_mpt/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# power at most release 1.1's 43.28 mW on the same workload run, as for 2.1
[[goal]]
figure = "power_mw"
max = 43.28

# the hand-off views of the changed block: the abstract must equal release
# 2.1's, and the Liberty views are the block's own
[[rebuilt]]
committed = "views/ojai_mpt.lef"
built = "build/ojai_mpt_e4/views/ojai_mpt.lef"

[[rebuilt]]
committed = "views/e4/ojai_mpt_*.lib"
built = "build/ojai_mpt_e4/views/ojai_mpt_*.lib"
