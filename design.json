{
  "top": "solano_lvp",
  "files": [
    "rtl/lvp_sync.sv",
    "rtl/lvp_reset_sync.sv",
    "rtl/lvp_clock_gate.sv",
    "rtl/lvp_revision.sv",
    "rtl/lvp_sram.sv",
    "rtl/lvp_table_word.sv",
    "rtl/lvp_table_port.sv",
    "rtl/lvp_tables.sv",
    "rtl/lvp_regs.sv",
    "rtl/lvp_line_writer.sv",
    "rtl/lvp_bank.sv",
    "rtl/lvp_read_sched.sv",
    "rtl/lvp_read_xbar.sv",
    "rtl/lvp_walker.sv",
    "rtl/lvp_fetch.sv",
    "rtl/lvp_out_fifo.sv",
    "rtl/lvp_pixel_timer.sv",
    "rtl/lvp_pulse_pipe.sv",
    "rtl/lvp_beam.sv",
    "rtl/solano_lvp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 11.764, "target_ns": 11.764},
    {"port": "clk_cfg", "period_ns": 23.528, "target_ns": 23.528}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "solano_lvp_tb",
    "files": ["tb/lvp_tb_pkg.sv", "tb/solano_lvp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload", "+test=pages", "+test=stream", "+test=tables", "+test=clip",
      "+test=beam_detect", "+test=core_reset", "+test=cfg_reset", "+test=registers", "+test=steep", "+test=beams", "+test=scans"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lvp_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/solano_lvp_func.sdc"]},
  "goal": {"figure": "bench_beam_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
