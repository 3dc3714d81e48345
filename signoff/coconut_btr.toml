# Coconut-BTR sign-off configuration

include = ["signoff/coconut_btr.limits.toml", "signoff/coconut_btr.feeds.toml"]
design = "design.json"
# A flat block of 75,000 cells: give every tool three times its usual time
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/coconut_btr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/coconut_btr/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/coconut_btr/base/6_final.gds"

[decks]
# Over 10,000 cells the kit's extra rules run on one core for over an hour; a release leaves them out too
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/coconut_btr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coconut_btr_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after synthesis and stitches them by location after global placement; the RTL ties scan_out low"

# Ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["req", "ack"]
reason = "four-phase request and acknowledge between ring_clk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["req_write", "req_addr", "req_wdata", "ack_error", "ack_rdata"]
reason = "held still while the request or acknowledge is up, and captured once after its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.clk_reset_held"]
reason = "the clk domain reset, held in ring_clk until the request is down, tells the ring node to withdraw"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through btr_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes both resets to the flip-flops directly, around the reset synchronizers, and the tester holds them inactive while it shifts"
