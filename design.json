{
  "top": "brenta_era",
  "files": [
    "rtl/era_clock_gate.sv",
    "rtl/era_sync.sv",
    "rtl/era_reset_sync.sv",
    "rtl/era_ram_256x64.sv",
    "rtl/era_ram_256x32.sv",
    "rtl/era_regfile_128x64.sv",
    "rtl/era_ingress.sv",
    "rtl/era_buffer.sv",
    "rtl/era_queues.sv",
    "rtl/era_picker.sv",
    "rtl/era_pacer.sv",
    "rtl/era_wheel.sv",
    "rtl/era_calendar.sv",
    "rtl/era_packer.sv",
    "rtl/era_ring_node.sv",
    "rtl/era_registers.sv",
    "rtl/brenta_era.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "brenta_era_tb",
    "files": [
      "model/era_model.sv",
      "tb/brenta_era_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=xoff",
      "+test=cancel,calendar",
      "+test=pool,low_reserve",
      "+test=pacing,table_write,rate_raise",
      "+test=bursts,short_latency",
      "+test=resets,reset_first_beat",
      "+test=malformed",
      "+test=late",
      "+test=ring",
      "+test=single"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/era_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/brenta_era_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
