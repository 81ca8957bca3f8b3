{
  "top": "lag_top",
  "files": [
    "build/revb/src/rtl/lag_top.v",
    "build/revb/src/rtl/lag_axi_slave.v",
    "build/revb/src/rtl/lag_link_axi.v",
    "build/revb/src/rtl/lag_link_core.v",
    "build/revb/src/rtl/lag_command.v",
    "build/revb/src/rtl/lag_staging.v",
    "build/revb/src/rtl/lag_sequencer.v",
    "build/revb/src/rtl/lag_broadcast.v",
    "build/revb/src/rtl/lag_ecc_status.v",
    "build/revb/src/rtl/lag_slice_reset.v",
    "build/revb/src/rtl/lag_reset_sync.v",
    "build/revb/src/rtl/lag_sync.v",
    "build/revb/src/rtl/lag_slice.v",
    "build/revb/src/rtl/lag_crc32.v",
    "build/revb/src/rtl/lag_scale_multiply.v",
    "build/revb/src/rtl/lag_carry_save_adder.v",
    "build/revb/src/rtl/lag_secded_encode.v",
    "build/revb/src/rtl/lag_secded_decode.v",
    "build/revb/src/rtl/lag_activity.v",
    "build/revb/src/rtl/lag_egress_queue.v",
    "build/revb/src/rtl/lag_expander.v",
    "build/revb/src/rtl/lag_sram_32x46.v",
    "build/revb/src/rtl/lag_sram_128x64.v",
    "build/revb/src/rtl/lag_sram_64x64.v",
    "build/revb/src/rtl/lag_clock_gate.v",
    "build/revb/src/rtl/lag_scan_gate.v"
  ],
  "inc": [
    "build/revb/src/rtl"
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
      "build/revb/src/model/lag_model.sv",
      "build/revb/src/tb/lag_top_tb.sv"
    ],
    "inc": [
      "build/revb/src/tb",
      "build/revb/src/model",
      "build/revb/src/rtl"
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
  "model": "build/revb/src/model/lag_model.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
