{
  "top": "lag_top",
  "files": [
    "build/reve/src/rtl/lag_top.v",
    "build/reve/src/rtl/lag_axi_slave.v",
    "build/reve/src/rtl/lag_link_axi.v",
    "build/reve/src/rtl/lag_link_core.v",
    "build/reve/src/rtl/lag_command.v",
    "build/reve/src/rtl/lag_staging.v",
    "build/reve/src/rtl/lag_sequencer.v",
    "build/reve/src/rtl/lag_broadcast.v",
    "build/reve/src/rtl/lag_ecc_status.v",
    "build/reve/src/rtl/lag_slice_reset.v",
    "build/reve/src/rtl/lag_reset_sync.v",
    "build/reve/src/rtl/lag_sync.v",
    "build/reve/src/rtl/lag_slice.v",
    "build/reve/src/rtl/lag_crc32.v",
    "build/reve/src/rtl/lag_scale_multiply.v",
    "build/reve/src/rtl/lag_carry_save_adder.v",
    "build/reve/src/rtl/lag_secded_encode.v",
    "build/reve/src/rtl/lag_secded_decode.v",
    "build/reve/src/rtl/lag_activity.v",
    "build/reve/src/rtl/lag_egress_queue.v",
    "build/reve/src/rtl/lag_expander.v",
    "build/reve/src/rtl/lag_sram_32x46.v",
    "build/reve/src/rtl/lag_sram_128x64.v",
    "build/reve/src/rtl/lag_sram_64x64.v",
    "build/reve/src/rtl/lag_clock_gate.v",
    "build/reve/src/rtl/lag_scan_gate.v"
  ],
  "inc": [
    "build/reve/src/rtl"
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
      "build/reve/src/model/lag_model.sv",
      "build/reve/src/tb/lag_top_tb.sv"
    ],
    "inc": [
      "build/reve/src/tb",
      "build/reve/src/model",
      "build/reve/src/rtl"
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
      "+test=ecc_log"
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
  "model": "build/reve/src/model/lag_model.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
