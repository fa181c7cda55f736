{
  "top": "insch_ecmp",
  "files": [
    "build/meco/source/rtl/sram_128x64.v",
    "build/meco/source/rtl/clock_gate.v",
    "build/meco/source/rtl/clock_divider.v",
    "build/meco/source/rtl/header_input.v",
    "build/meco/source/rtl/stack_scanner.v",
    "build/meco/source/rtl/key_builder.v",
    "build/meco/source/rtl/crc_hash.v",
    "build/meco/source/rtl/label_lookup.v",
    "build/meco/source/rtl/group_select.v",
    "build/meco/source/rtl/path_lookup.v",
    "build/meco/source/rtl/bucket_stage.v",
    "build/meco/source/rtl/result_output.v",
    "build/meco/source/rtl/control.v",
    "build/meco/source/rtl/table_access.v",
    "build/meco/source/rtl/insch_ecmp.v"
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
      "build/meco/source/tb/insch_ecmp_reference.sv",
      "build/meco/source/tb/insch_ecmp_tb.sv"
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
      "+test=random +seed=1",
      "+test=discard_route"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/meco/source/model/insch_ecmp_model.py",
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
