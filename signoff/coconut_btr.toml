# Coconut-BTR sign-off configuration

include = ["signoff/coconut_btr.limits.toml", "signoff/coconut_btr.feeds.toml"]
design = "design.json"
# A flat block of 75,000 cells: give every tool three times its usual time
patience = 3

[vars]
# The database that sign-off reads: the final stage's. A timing probe of an earlier routed
# database gives its name with -D stage=NAME, --only and an --out of its own; such a run is no
# sign-off.
stage = "6_final"

[files]
# The layout is release 1.0.1's with the frame-restart mend added by ECO, so the final netlist is
# proved against the synthesis of the mended RTL
synth = "build/rtl_synth/results/ihp-sg13g2/coconut_btr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/coconut_btr/base/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/coconut_btr/base/$stage.gds"

# The mend adds cells and routes their nets on the routed database of release 1.0.1; no cell of
# that database moves, and the ports, pins and outline stay
[frozen]
start = "build/flow/results/ihp-sg13g2/coconut_btr/base/5_4_eco.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]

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
scheme = "other"
from = ["u_core_reset.stage2"]
to = ["u_ring_node.clk_reset_held"]
reason = "the clk domain reset sets u_ring_node.clk_reset_held asynchronously; that flop holds itself while a request is pending, is cleared in ring_clk once none is, and otherwise feeds only the two-flop synchronizer u_ring_node.u_clk_reset_sync, so a reset too short for the synchronizer still makes the node withdraw its request. The reset scheme rejects the flop's hold loop, so the entry rests on this reason and on the bench's clk_reset run"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through btr_reset_sync in its own domain"
# Shift mode has no entry: the crossings check searches only the functional
# mode, since shift mode only shifts the scan chains. There test_mode takes
# both resets to the flip-flops directly, around the reset synchronizers, and
# the tester holds them inactive while it shifts.

# Registers that synthesis moved
[[retimed]]
registers = [
  "u_loop.nco_low[27]", "u_loop.nco_low_margin", "u_loop.nco_high[15]", "u_loop.nco_high[16]",
  "u_loop.nco_high[17]", "u_loop.nco_high[18]", "u_loop.nco_base[0]", "u_loop.s9_error[1]",
  "u_loop.old_decision_q[1]", "u_loop.now_decision_q[1]", "u_loop.previous_symbol[1]",
  "u_loop.previous_symbol[41]", "u_loop.previous_symbol[81]",
  "u_loop.u_farrow.gen_rail[0].c3[11]", "u_loop.u_farrow.gen_rail[1].c3[11]",
  "u_matched_filter.product_i[18]", "u_matched_filter.product_q[18]",
  "u_matched_filter.pair_i[8]", "u_matched_filter.pair_q[8]",
  "u_matched_filter.tree[1].node_i[19]", "u_matched_filter.tree[1].node_q[19]",
  "u_search.step_sum[0]", "u_writer.grant", "u_writer.pending[0]",
]
reason = "Yosys merged these with registers that always hold the same value (sign and carry bits, a margin that follows the NCO) or recoded them (the writer's one-hot grant and its pending flag); these 49 RTL registers have no partner in the netlist, which the whole sign-off run of run 07 listed. equiv proves the final netlist against the synthesized one"
