{
  "top": "lrp_part",
  "files": [
    "rtl/lrp_pkg.sv",
    "rtl/lrp_sync.sv",
    "rtl/lrp_reset_sync.sv",
    "rtl/lrp_clock_gate.sv",
    "rtl/lrp_sram_256x64.sv",
    "rtl/lrp_part_in.sv",
    "rtl/lrp_row.sv",
    "rtl/lrp_nsum.sv",
    "rtl/lrp_peaks.sv",
    "rtl/lrp_cand_out.sv",
    "rtl/lrp_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lrp_tb",
    "instance": "dut.u_part0",
    "files": [
      "tb/models/fakeram_32x46.sv",
      "rtl/lrp_sram_32x46.sv",
      "rtl/lrp_ev_land.sv",
      "rtl/lrp_gate.sv",
      "rtl/lrp_dmi.sv",
      "rtl/lrp_predict.sv",
      "rtl/lrp_collect.sv",
      "rtl/lrp_score.sv",
      "rtl/lrp_emit.sv",
      "rtl/lrp_regs.sv",
      "rtl/lrp_reg_if.sv",
      "rtl/lrp_top.sv",
      "tb/lrp_tb_protocol.sv",
      "tb/lrp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=framing",
      "+test=widths",
      "+test=regs",
      "+test=directed",
      "+test=stall +seed=2",
      "+test=reset_clk +seed=3",
      "+test=widths +seed=4 +ev_bubble=30 +pt_stall=50 +dmo_stall=20",
      "+test=reset_reg +seed=5 +case=stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lrp_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lrp_part.mk",
    "sdc": [
      "constraints/lrp_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
