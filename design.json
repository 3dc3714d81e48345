{
  "top": "coconut_btr",
  "files": [
    "rtl/btr_pkg.sv",
    "rtl/btr_coefficients_pkg.sv",
    "rtl/btr_clock_gate.sv",
    "rtl/btr_sync.sv",
    "rtl/btr_reset_sync.sv",
    "rtl/btr_sram_2p512x32.sv",
    "rtl/btr_sram_1p256x32.sv",
    "rtl/btr_input.sv",
    "rtl/btr_matched_filter.sv",
    "rtl/btr_preamble_search.sv",
    "rtl/btr_buffer_writer.sv",
    "rtl/btr_buffer_array.sv",
    "rtl/btr_slot_sequencer.sv",
    "rtl/btr_pass_arbiter.sv",
    "rtl/btr_farrow.sv",
    "rtl/btr_sample_window.sv",
    "rtl/btr_timing_loop.sv",
    "rtl/btr_symbol_out.sv",
    "rtl/btr_passthrough.sv",
    "rtl/btr_ring_node.sv",
    "rtl/btr_config.sv",
    "rtl/coconut_btr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coconut_btr_tb",
    "files": [
      "tb/coconut_btr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modulations",
      "+test=edges",
      "+test=backpressure",
      "+test=random_stalls",
      "+test=ready_after_valid",
      "+test=long_stall",
      "+test=clk_reset",
      "+test=ring_reset",
      "+test=config_during_burst",
      "+test=schedule",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/coconut_btr_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
