{
  "top": "melksham_attn",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_append.sv",
    "rtl/attn_bf16_fp8_mul.sv",
    "rtl/attn_cmd.sv",
    "rtl/attn_engine.sv",
    "rtl/attn_exp2.sv",
    "rtl/attn_fp32_add.sv",
    "rtl/attn_fp32_decrement.sv",
    "rtl/attn_fp32_mul.sv",
    "build/eco/rtl/attn_gather.sv",
    "rtl/attn_gather_channel.sv",
    "rtl/attn_lanes.sv",
    "rtl/attn_noc_port.sv",
    "rtl/attn_regfile_128x64.sv",
    "rtl/attn_regfile_64x64.sv",
    "rtl/attn_reset_sync.sv",
    "rtl/attn_result.sv",
    "rtl/attn_score_fixed.sv",
    "rtl/attn_scorer.sv",
    "rtl/attn_softmax.sv",
    "rtl/attn_sram_256x128.sv",
    "rtl/attn_sram_256x256.sv",
    "rtl/attn_sync.sv",
    "build/eco/rtl/attn_topk.sv",
    "rtl/melksham_attn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "melksham_attn_tb",
    "files": [
      "tb/melksham_attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/eco_cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+cases=tests/eco_cases +test=first_blocks",
      "+cases=tests/eco_cases +test=ranked_blocks",
      "+cases=tests/eco_cases +test=workload",
      "+cases=tests/eco_cases +test=first_group",
      "+cases=tests/eco_cases +test=snapshot",
      "+cases=tests/eco_cases +test=reset_core",
      "+cases=tests/eco_cases +test=kv_clear",
      "+cases=tests/eco_cases +test=overflow",
      "+cases=tests/eco_cases +test=append_scoring",
      "+cases=tests/eco_cases +test=fp_extremes",
      "+cases=tests/eco_cases +test=backpressure",
      "+cases=tests/eco_cases +test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/melksham_attn.func.sdc",
      "constraints/melksham_attn.shift.sdc"
    ]
  },
  "goal": {
    "figure": "group_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
