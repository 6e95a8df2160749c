{
  "top": "asq_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "lane_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "asq_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=resets", "+test=lanes_off", "+test=spill", "+test=short_tiles",
                 "+test=bytes", "+test=axi_errors", "+test=ring", "+test=iso_phase", "+test=order"]
  },
  "spec": "doc/specification.rst",
  "model": "model/asq_model.py",
  "macros": ["asq_lane", "fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/asq_top_func.sdc"]},
  "goal": {"figure": "bench_sparse_rows_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
