# Coconut-BTR revision B sign-off configuration

include = ["eco/coconut_btr_b.limits.toml", "signoff/coconut_btr.limits.toml", "signoff/coconut_btr.feeds.toml"]
design = "design.json"
# A flat block of 75,000 cells: give every tool three times its usual time
patience = 3

[vars]
base = "build/flow/results/ihp-sg13g2/coconut_btr/base"
revision_b = "build/revision_b/results/ihp-sg13g2/coconut_btr/revision_b"

[files]
synth = "$base/1_2_yosys.v"
odb = "$revision_b/6_final.odb"
gds = "$revision_b/6_final.gds"

[decks]
# Over 10,000 cells the kit's extra rules run on one core for over an hour; a release leaves them out too
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/coconut_btr_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coconut_btr_shift.sdc"]

# Base layout
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
# mon_out pin buffers of the base, written by eco/frozen_except.py
except = [
  "mon_out*", "u_passthrough/mon_out*",
  "output2395", "output2396", "output2397", "output2398",
  "output2399", "output2400", "output2401", "output2402",
  "output2403", "output2404", "output2405", "output2406",
  "output2407", "output2408", "output2409", "output2410",
  "output2411", "output2412", "output2413", "output2414",
  "output2415", "output2416", "output2417", "output2418",
  "output2419", "output2420", "output2421", "output2422",
  "output2423", "output2424", "output2425", "output2426",
  "output2427", "output2428", "output2429", "output2430",
  "output2431", "output2432", "output2433", "output2434",
  "output2435", "output2436", "output2437", "output2438",
  "output2439", "output2440", "output2441", "output2442",
  "output2443", "output2444", "output2445", "output2446",
  "output2447", "output2448", "output2449", "output2450",
  "output2451", "output2452", "output2453", "output2454",
  "output2455", "output2456", "output2457", "output2458",
  "output2459", "output2460", "output2461", "output2462",
  "output2463", "output2464", "output2465", "output2466",
  "output2467", "output2468", "output2469", "output2470",
  "output2471", "output2472", "output2473", "output2474",
  "output2475", "output2476", "output2477", "output2478",
  "output2479", "output2480", "output2481", "output2482",
  "output2483", "output2484", "output2485", "output2486",
  "output2487", "output2488", "output2489", "output2490",
  "output2491", "output2492", "output2493", "output2494",
  "output2495", "output2496", "output2497", "output2498",
  "output2499", "output2500", "output2501", "output2502",
  "output2503", "output2504", "output2505", "output2506",
  "output2507", "output2508", "output2509", "output2510",
  "output2511", "output2512", "output2513", "output2514",
  "output2515", "output2516", "output2517", "output2518",
  "output2519", "output2520", "output2521", "output2522",
  "output2523",
]
# end of the mon_out pin buffers
reason = "revision B moves the mon_out pins to the north edge with their pin buffers (named one by one, as the base database has them) and the second pass-through register (u_passthrough/mon_out*), whose flip-flops join clock leaves near the new pins"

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
# Shift mode has no entry, as in the base configuration: there test_mode takes both resets to the
# flip-flops directly, and the tester holds them inactive while it shifts.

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
reason = "Yosys merged these with registers that always hold the same value (sign and carry bits, a margin that follows the NCO) or recoded them (the writer's one-hot grant and its pending flag), as in the base configuration; revision B keeps the base's synthesized netlist, and equiv proves the final netlist against it"
