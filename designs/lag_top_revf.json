{
  "top": "lag_top",
  "files": [
    "build/revf/src/rtl/lag_top.v",
    "build/revf/src/rtl/lag_axi_slave.v",
    "build/revf/src/rtl/lag_link_axi.v",
    "build/revf/src/rtl/lag_link_core.v",
    "build/revf/src/rtl/lag_command.v",
    "build/revf/src/rtl/lag_staging.v",
    "build/revf/src/rtl/lag_sequencer.v",
    "build/revf/src/rtl/lag_broadcast.v",
    "build/revf/src/rtl/lag_ecc_status.v",
    "build/revf/src/rtl/lag_slice_reset.v",
    "build/revf/src/rtl/lag_reset_sync.v",
    "build/revf/src/rtl/lag_sync.v",
    "build/revf/src/rtl/lag_slice.v",
    "build/revf/src/rtl/lag_crc32.v",
    "build/revf/src/rtl/lag_scale_multiply.v",
    "build/revf/src/rtl/lag_carry_save_adder.v",
    "build/revf/src/rtl/lag_secded_encode.v",
    "build/revf/src/rtl/lag_secded_decode.v",
    "build/revf/src/rtl/lag_activity.v",
    "build/revf/src/rtl/lag_egress_queue.v",
    "build/revf/src/rtl/lag_expander.v",
    "build/revf/src/rtl/lag_sram_32x46.v",
    "build/revf/src/rtl/lag_sram_128x64.v",
    "build/revf/src/rtl/lag_sram_64x64.v",
    "build/revf/src/rtl/lag_clock_gate.v",
    "build/revf/src/rtl/lag_scan_gate.v"
  ],
  "inc": [
    "build/revf/src/rtl"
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
      "build/revf/src/model/lag_model.sv",
      "build/revf/src/tb/lag_top_tb.sv"
    ],
    "inc": [
      "build/revf/src/tb",
      "build/revf/src/model",
      "build/revf/src/rtl"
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
      "+test=saturation",
      "+test=ecc_log",
      "+test=short_resets"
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
  "model": "build/revf/src/model/lag_model.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
