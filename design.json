{
  "top": "mre_engine",
  "files": [
    "rtl/mre_address_table.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_context.sv",
    "rtl/mre_ctrl_port.sv",
    "rtl/mre_ctrl_regs.sv",
    "rtl/mre_egress.sv",
    "rtl/mre_engine.sv",
    "rtl/mre_header_store.sv",
    "rtl/mre_ingress.sv",
    "rtl/mre_key_hash.sv",
    "rtl/mre_key_lookup.sv",
    "rtl/mre_media_clock.sv",
    "rtl/mre_parser.sv",
    "rtl/mre_relay_cam.sv",
    "rtl/mre_reset_sync.sv",
    "rtl/mre_rewriter.sv",
    "rtl/mre_sram_256x128.sv",
    "rtl/mre_sram_256x256.sv",
    "rtl/mre_stats.sv",
    "rtl/mre_sync.sv",
    "rtl/mre_validator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_ctrl",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mre_engine_tb",
    "files": [
      "tb/mre_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=backpressure +case=latch,workload +seed=2",
      "+test=commands +case=workload +seed=3",
      "+test=cases +case=parse,checksum",
      "+test=cases +case=lookup,host_update",
      "+test=cases +case=latch",
      "+test=cases +case=stats",
      "+test=cases +case=commands",
      "+test=resets +reset=core +case=stats +seed=5",
      "+test=resets +reset=ctrl +case=latch +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mre_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/mre_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
