{
  "top": "skate_spa",
  "files": [
    "rtl/skate_spa_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/mean_divider.sv",
    "rtl/board_ref.sv",
    "rtl/segment_encoder.sv",
    "rtl/segment_queue.sv",
    "rtl/run_labeler.sv",
    "rtl/blob_table.sv",
    "rtl/pad_bank.sv",
    "rtl/record_divider.sv",
    "rtl/record_stream.sv",
    "rtl/axi_regs.sv",
    "rtl/table_port.sv",
    "rtl/skate_spa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "axi_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skate_spa_tb",
    "files": [
      "tb/skate_spa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=bridges",
      "+test=overflow",
      "+test=malformed",
      "+test=axi_tables",
      "+test=backpressure",
      "+test=reference",
      "+test=random",
      "+test=rank_chain +limit_us=20000",
      "+test=bridge_events"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/skate_spa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/skate_spa.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
