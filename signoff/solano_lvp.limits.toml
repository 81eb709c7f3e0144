# Solano-LVP limits, from the specification: base revision, 85 MHz grade

kind = "block"
kit = "sky130hd"
cells = 72000                          # ceiling: twice the planned 36,000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.8    # 6 mW while reading at 75 MHz, scaled to 85 MHz

# clocks: functional mode, 85 MHz core and 42.5 MHz configuration
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 23.528
uncertainty_ns = [0.05, 0.4]

# clocks: scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# west: raster pipeline (absolute: the neighbour's delay does not scale with this clock)
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# east: laser driver interface at the die edge (absolute)
[[timing.port]]
name = "ldi_*"
modes = ["func"]
output_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# north: AXI4-Lite and interrupt (absolute)
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 10.7]
output_ns = [0.0, 10.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# south: scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# sustained workload
[[goal]]
figure = "bench_beam_pixels_per_cycle"
min = 0.999

[[goal]]
figure = "bench_underrun_pixels"
max = 0

# power at the workload: the base's 143.1 mW of release 1.3 scaled to 85 MHz, plus 5%
[[goal]]
figure = "power_mw"
max = 170

# outline: 42% utilization, fixed with the RTL
[[goal]]
figure = "die_area_um2"
max = 4160000
