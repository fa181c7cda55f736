{
  "top": "insch_ecmp",
  "files": [
    "rtl/sram_128x64.v",
    "rtl/clock_gate.v",
    "rtl/clock_divider.v",
    "rtl/header_input.v",
    "rtl/stack_scanner.v",
    "rtl/key_builder.v",
    "rtl/crc_hash.v",
    "rtl/label_lookup.v",
    "rtl/group_select.v",
    "rtl/path_lookup.v",
    "rtl/bucket_stage.v",
    "rtl/result_output.v",
    "rtl/control.v",
    "rtl/table_access.v",
    "rtl/insch_ecmp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "insch_ecmp_tb",
    "files": [
      "tb/models/fakeregfile_128x64.v",
      "tb/insch_ecmp_reference.sv",
      "tb/insch_ecmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=headers",
      "+test=weights",
      "+test=sweep",
      "+test=table_race",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=clock_phase",
      "+test=workload",
      "+test=registers",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/insch_ecmp_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/insch_ecmp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
