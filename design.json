{
  "top": "velvetleaf_ime",
  "files": [
    "rtl/ime_mantis_pkg.sv",
    "rtl/ime_clock_gate.sv",
    "rtl/ime_sync.sv",
    "rtl/ime_reset_sync.sv",
    "rtl/ime_sram_tag.sv",
    "rtl/ime_sram_key.sv",
    "rtl/ime_mantis_round.sv",
    "rtl/ime_mantis_round_inv.sv",
    "rtl/ime_mantis_middle.sv",
    "rtl/ime_lane.sv",
    "rtl/ime_key_pipe.sv",
    "rtl/ime_mask_pipe.sv",
    "rtl/ime_req_path.sv",
    "rtl/ime_key_table.sv",
    "rtl/ime_tag_state.sv",
    "rtl/ime_apb.sv",
    "rtl/ime_cfg.sv",
    "rtl/velvetleaf_ime.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "velvetleaf_ime_tb",
    "files": [
      "macros/fakeregfile_128x64.sv",
      "macros/fakeram7_64x256.sv",
      "tb/velvetleaf_ime_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=vectors",
      "+test=registers",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=workload",
      "+test=errors",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=stale +seed=1",
      "+test=stale +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mantis.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/velvetleaf_ime_flow.sdc"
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
