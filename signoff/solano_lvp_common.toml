# ============================================================================
# solano_lvp_common.toml : sign-off settings both revisions share
# ============================================================================

# clk_cfg is clk_core divided by two at the source, with rising edges aligned
# at the pins, so paths between the two are timed as synchronous.
related_clocks = [["clk_cfg", "clk_core"]]

# The flow's run-time copy of the LEF gives each input pin 0.06 um2 of gate,
# which the kit's LEF leaves out, so the antenna check sees what the router saw.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM's Liberty asks 0.04 ns at its address and mask pins, which no cell
# of the kit meets at the slow corner. These pins are held to the SDC's
# 0.75 ns limit instead, as every other pin.
[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM view's 0.04 ns transition limit on address and mask pins is met by no standard cell at ss"

[[mode]]
name = "func"
sdc = ["constraints/solano_lvp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/solano_lvp_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, crossings and unused port bits
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["beam_detect"]
to = ["g_beam[*].u_beam.u_detect_sync.first_q"]
reason = "beam detect is asynchronous and enters a two-flop synchroniser per beam"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_q"]
reason = "the core reset enters its synchroniser at the data input and is asserted and released at clock edges"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset_sync.first_q"]
reason = "the configuration reset enters its synchroniser at the data input and is asserted and released at clock edges"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2) only, so their low bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb[*]"]
reason = "every access is a full word, so the byte address bits and write strobes are ignored"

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
