{
  "top": "dms_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dms_top_tb",
    "files": [
      "tb/dms_tb_pkg.sv",
      "tb/dms_tb_axi_memory.sv",
      "tb/dms_tb_triangle_loader.sv",
      "tb/dms_tb_hit_driver.sv",
      "tb/dms_tb_scoreboard.sv",
      "tb/dms_tb_register_driver.sv",
      "tb/dms_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=thrash",
      "+test=edges",
      "+test=coldhot",
      "+test=reload",
      "+test=invalidate",
      "+test=regs",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_min",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dms_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "dms_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/dms_top.tcl",
    "sdc": ["constraints/dms_top.func.sdc", "constraints/dms_top.shift.sdc"]
  },
  "goal": {"figure": "bench_hits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
