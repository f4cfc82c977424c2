{
  "top": "cde_lane",
  "files": [
    "rtl/cde_regfile_32x46.sv",
    "rtl/cde_clock_gate.sv",
    "rtl/cde_sync.sv",
    "rtl/cde_reset_sync.sv",
    "rtl/lane_link_rx.sv",
    "rtl/lane_block_sync.sv",
    "rtl/lane_sequencer.sv",
    "rtl/lane_twiddle.sv",
    "rtl/lane_butterfly.sv",
    "rtl/lane_cmul.sv",
    "rtl/lane_coef_store.sv",
    "rtl/lane_output.sv",
    "rtl/cde_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cde_tb",
    "files": [
      "tb/macros/fakeram7_64x256.sv",
      "rtl/top_ahb_regs.sv",
      "rtl/top_cfg_sync.sv",
      "rtl/top_coef_bcast.sv",
      "rtl/top_merge.sv",
      "rtl/cde_top.sv",
      "tb/cde_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phase_sweep",
      "+test=commit",
      "+test=link_reset",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=frame",
      "+test=resets_together",
      "+test=table_switch",
      "+test=status_errors",
      "+test=shift"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "macros": [
    "fakeregfile_32x46"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cde_lane.func.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cde_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
