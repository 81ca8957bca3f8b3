{
  "top": "lag_top",
  "files": [
    "rtl/lag_top.v",
    "rtl/lag_axi_slave.v",
    "rtl/lag_link_axi.v",
    "rtl/lag_link_core.v",
    "rtl/lag_command.v",
    "rtl/lag_staging.v",
    "rtl/lag_sequencer.v",
    "rtl/lag_broadcast.v",
    "rtl/lag_ecc_status.v",
    "rtl/lag_slice_reset.v",
    "rtl/lag_reset_sync.v",
    "rtl/lag_sync.v",
    "rtl/lag_slice.v",
    "rtl/lag_crc32.v",
    "rtl/lag_scale_multiply.v",
    "rtl/lag_carry_save_adder.v",
    "rtl/lag_secded_encode.v",
    "rtl/lag_secded_decode.v",
    "rtl/lag_activity.v",
    "rtl/lag_egress_queue.v",
    "rtl/lag_expander.v",
    "rtl/lag_sram_32x46.v",
    "rtl/lag_sram_128x64.v",
    "rtl/lag_sram_64x64.v",
    "rtl/lag_clock_gate.v",
    "rtl/lag_scan_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "lag_top_tb",
    "files": [
      "model/lag_model.sv",
      "tb/lag_top_tb.sv"
    ],
    "inc": [
      "tb",
      "model",
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=collide",
      "+test=ecc",
      "+test=migrate",
      "+test=edges",
      "+test=erratum",
      "+test=regs",
      "+test=saturation"
    ]
  },
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "lag_slice"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lag_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate",
    "claimed": null
  },
  "spec": "doc/interface.rst",
  "model": "model/lag_model.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}