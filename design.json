{
  "top": "rsj",
  "files": [
    "rtl/rsj_pkg.sv",
    "rtl/rsj_sync2.sv",
    "rtl/rsj_reset_sync.sv",
    "rtl/rsj_clock_gate.sv",
    "rtl/rsj_rf_128x64.sv",
    "rtl/rsj_bist.sv",
    "rtl/rsj_ahb_bridge.sv",
    "rtl/rsj_regs.sv",
    "rtl/rsj_counter_file.sv",
    "rtl/rsj_tag_table.sv",
    "rtl/rsj_joiner_lane.sv",
    "rtl/rsj_plane_select.sv",
    "rtl/rsj_splitter.sv",
    "rtl/rsj_walker.sv",
    "rtl/rsj_desc_intake.sv",
    "rtl/rsj_parent_store.sv",
    "rtl/rsj_completion.sv",
    "rtl/rsj.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsj_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/rsj_tb_pkg.sv",
      "tb/rsj_tb_plane.sv",
      "tb/rsj_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=bist",
      "+test=bist +stuck_macro=u_word_2 +stuck_bit=5 +stuck_value=1",
      "+test=planeloss",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=backpressure",
      "+test=errors",
      "+test=slots",
      "+test=directed",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsj_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rsj_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rsp_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
