# ============================================================================
# solano_lvp.toml : sign-off configuration of the base revision
# ============================================================================
include = "signoff/solano_lvp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/solano_lvp.v"
def = "build/flow/final/solano_lvp.def"
gds = "build/flow/final/solano_lvp.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/solano_lvp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/solano_lvp_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets the specification leaves open
# ----------------------------------------------------------------------------

# Scan ports carry no function in func mode; they get the west budget so that
# the last flop of each chain stays timed to its pin.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In shift mode the functional ports keep their func budgets.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ldi_*"
modes = ["shift"]
output_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 10.7]
output_ns = [0.0, 10.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Clocks, resets, beam detect and the test controls have a driver only.
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "beam_detect*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"
