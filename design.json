{
  "top": "okabena_dtx",
  "files": [
    "rtl/dtx_clock_gate.sv",
    "rtl/dtx_reset_sync.sv",
    "rtl/dtx_table_ram.sv",
    "rtl/dtx_ingress.sv",
    "rtl/dtx_config.sv",
    "rtl/dtx_cordic.sv",
    "rtl/dtx_nco.sv",
    "rtl/dtx_split.sv",
    "rtl/dtx_table.sv",
    "rtl/dtx_phase_sum.sv",
    "rtl/dtx_align.sv",
    "rtl/dtx_align_decode.sv",
    "rtl/dtx_egress.sv",
    "rtl/okabena_dtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.67816,
      "target_ns": 0.67816
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "okabena_dtx_tb",
    "files": [
      "sim/fakeram_256x64.sv",
      "tb/dtx_model.sv",
      "tb/okabena_dtx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backoff",
      "+test=idle",
      "+test=config",
      "+test=align",
      "+test=arith",
      "+test=gaps",
      "+test=reset",
      "+test=clip",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dtx_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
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
