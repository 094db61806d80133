{
  "top": "dme",
  "files": [
    "rtl/dme_sync.sv",
    "rtl/dme_reset_sync.sv",
    "rtl/dme_clock_gate.sv",
    "rtl/dme_sram_256x128.sv",
    "rtl/dme_sram_256x64.sv",
    "rtl/dme_regs.sv",
    "rtl/dme_pan.sv",
    "rtl/dme_depth.sv",
    "rtl/dme_rec.sv",
    "rtl/dme_ctrl.sv",
    "rtl/dme_cwin.sv",
    "rtl/dme_wcache.sv",
    "rtl/dme_cand.sv",
    "rtl/dme_sad.sv",
    "rtl/dme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.1223, "target_ns": 1.1223},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low"}],
  "bench": {
    "top": "dme_tb",
    "files": ["tb/dme_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=vertical +cases=vertical,leading_edge,pan_limit",
      "+test=row_end +cases=row_end,still_full",
      "+test=letterbox +cases=letterbox,narrow",
      "+test=resets",
      "+test=sof_errors",
      "+test=registers",
      "+test=fill_hold",
      "+test=realign",
      "+test=scene_cut",
      "+test=bursty"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dme_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/dme_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": 12},
  "lineage": {"kind": "own", "documents": ["reference frame rate converter register map"]}
}
