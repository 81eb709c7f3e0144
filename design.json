{
  "top": "solano_lvp",
  "files": ["rtl/lvp_sync.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_cfg", "period_ns": 26.666, "target_ns": 26.666}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "solano_lvp_tb",
    "files": ["tb/solano_lvp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/lvp_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/solano_lvp_func.sdc"]},
  "goal": {"figure": "bench_beam_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
