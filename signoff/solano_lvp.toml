# ============================================================================
# solano_lvp.toml : sign-off configuration of the base revision
# ============================================================================
include = "signoff/solano_lvp.limits.toml"
design = "design.json"

# clk_cfg is clk_core divided by two at the source, with rising edges aligned
# at the pins, so paths between the two are timed as synchronous.
related_clocks = [["clk_cfg", "clk_core"]]

[files]
synth = "build/flow/synth/solano_lvp.v"
def = "build/flow/base/final/solano_lvp.def"
gds = "build/flow/base/final/solano_lvp.gds"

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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The controller feeds the grid only at the ends of the met5 straps on the
# west and east edges, so these points are the sources of the drop analysis:
# each met5 strap's two ends, 2 um inside the die, at the grid's strap pitch.
[power]
sources.VDD = [
    ["met5", 2.00, 32.64], ["met5", 2507.30, 32.64], ["met5", 2.00, 59.84], ["met5", 2507.30, 59.84],
    ["met5", 2.00, 87.04], ["met5", 2507.30, 87.04], ["met5", 2.00, 114.24], ["met5", 2507.30, 114.24],
    ["met5", 2.00, 141.44], ["met5", 2507.30, 141.44], ["met5", 2.00, 168.64], ["met5", 2507.30, 168.64],
    ["met5", 2.00, 195.84], ["met5", 2507.30, 195.84], ["met5", 2.00, 223.04], ["met5", 2507.30, 223.04],
    ["met5", 2.00, 250.24], ["met5", 2507.30, 250.24], ["met5", 2.00, 277.44], ["met5", 2507.30, 277.44],
    ["met5", 2.00, 304.64], ["met5", 2507.30, 304.64], ["met5", 2.00, 331.84], ["met5", 2507.30, 331.84],
    ["met5", 2.00, 359.04], ["met5", 2507.30, 359.04], ["met5", 2.00, 386.24], ["met5", 2507.30, 386.24],
    ["met5", 2.00, 413.44], ["met5", 2507.30, 413.44], ["met5", 2.00, 440.64], ["met5", 2507.30, 440.64],
    ["met5", 2.00, 467.84], ["met5", 2507.30, 467.84], ["met5", 2.00, 495.04], ["met5", 2507.30, 495.04],
    ["met5", 2.00, 522.24], ["met5", 2507.30, 522.24], ["met5", 2.00, 549.44], ["met5", 2507.30, 549.44],
    ["met5", 2.00, 576.64], ["met5", 2507.30, 576.64], ["met5", 2.00, 603.84], ["met5", 2507.30, 603.84],
    ["met5", 2.00, 631.04], ["met5", 2507.30, 631.04], ["met5", 2.00, 658.24], ["met5", 2507.30, 658.24],
    ["met5", 2.00, 685.44], ["met5", 2507.30, 685.44], ["met5", 2.00, 712.64], ["met5", 2507.30, 712.64],
    ["met5", 2.00, 739.84], ["met5", 2507.30, 739.84], ["met5", 2.00, 767.04], ["met5", 2507.30, 767.04],
    ["met5", 2.00, 794.24], ["met5", 2507.30, 794.24], ["met5", 2.00, 821.44], ["met5", 2507.30, 821.44],
    ["met5", 2.00, 848.64], ["met5", 2507.30, 848.64], ["met5", 2.00, 875.84], ["met5", 2507.30, 875.84],
    ["met5", 2.00, 903.04], ["met5", 2507.30, 903.04], ["met5", 2.00, 930.24], ["met5", 2507.30, 930.24],
    ["met5", 2.00, 957.44], ["met5", 2507.30, 957.44], ["met5", 2.00, 984.64], ["met5", 2507.30, 984.64],
    ["met5", 2.00, 1011.84], ["met5", 2507.30, 1011.84], ["met5", 2.00, 1039.04], ["met5", 2507.30, 1039.04],
    ["met5", 2.00, 1066.24], ["met5", 2507.30, 1066.24], ["met5", 2.00, 1093.44], ["met5", 2507.30, 1093.44],
    ["met5", 2.00, 1120.64], ["met5", 2507.30, 1120.64], ["met5", 2.00, 1147.84], ["met5", 2507.30, 1147.84],
    ["met5", 2.00, 1175.04], ["met5", 2507.30, 1175.04], ["met5", 2.00, 1202.24], ["met5", 2507.30, 1202.24],
    ["met5", 2.00, 1229.44], ["met5", 2507.30, 1229.44], ["met5", 2.00, 1256.64], ["met5", 2507.30, 1256.64],
    ["met5", 2.00, 1283.84], ["met5", 2507.30, 1283.84], ["met5", 2.00, 1311.04], ["met5", 2507.30, 1311.04],
    ["met5", 2.00, 1338.24], ["met5", 2507.30, 1338.24], ["met5", 2.00, 1365.44], ["met5", 2507.30, 1365.44],
    ["met5", 2.00, 1392.64], ["met5", 2507.30, 1392.64], ["met5", 2.00, 1419.84], ["met5", 2507.30, 1419.84],
    ["met5", 2.00, 1447.04], ["met5", 2507.30, 1447.04], ["met5", 2.00, 1474.24], ["met5", 2507.30, 1474.24],
    ["met5", 2.00, 1501.44], ["met5", 2507.30, 1501.44], ["met5", 2.00, 1528.64], ["met5", 2507.30, 1528.64],
    ["met5", 2.00, 1555.84], ["met5", 2507.30, 1555.84], ["met5", 2.00, 1583.04], ["met5", 2507.30, 1583.04],
    ["met5", 2.00, 1610.24], ["met5", 2507.30, 1610.24], ["met5", 2.00, 1637.44], ["met5", 2507.30, 1637.44],
    ["met5", 2.00, 1664.64], ["met5", 2507.30, 1664.64],
]
sources.VSS = [
    ["met5", 2.00, 19.04], ["met5", 2507.30, 19.04], ["met5", 2.00, 46.24], ["met5", 2507.30, 46.24],
    ["met5", 2.00, 73.44], ["met5", 2507.30, 73.44], ["met5", 2.00, 100.64], ["met5", 2507.30, 100.64],
    ["met5", 2.00, 127.84], ["met5", 2507.30, 127.84], ["met5", 2.00, 155.04], ["met5", 2507.30, 155.04],
    ["met5", 2.00, 182.24], ["met5", 2507.30, 182.24], ["met5", 2.00, 209.44], ["met5", 2507.30, 209.44],
    ["met5", 2.00, 236.64], ["met5", 2507.30, 236.64], ["met5", 2.00, 263.84], ["met5", 2507.30, 263.84],
    ["met5", 2.00, 291.04], ["met5", 2507.30, 291.04], ["met5", 2.00, 318.24], ["met5", 2507.30, 318.24],
    ["met5", 2.00, 345.44], ["met5", 2507.30, 345.44], ["met5", 2.00, 372.64], ["met5", 2507.30, 372.64],
    ["met5", 2.00, 399.84], ["met5", 2507.30, 399.84], ["met5", 2.00, 427.04], ["met5", 2507.30, 427.04],
    ["met5", 2.00, 454.24], ["met5", 2507.30, 454.24], ["met5", 2.00, 481.44], ["met5", 2507.30, 481.44],
    ["met5", 2.00, 508.64], ["met5", 2507.30, 508.64], ["met5", 2.00, 535.84], ["met5", 2507.30, 535.84],
    ["met5", 2.00, 563.04], ["met5", 2507.30, 563.04], ["met5", 2.00, 590.24], ["met5", 2507.30, 590.24],
    ["met5", 2.00, 617.44], ["met5", 2507.30, 617.44], ["met5", 2.00, 644.64], ["met5", 2507.30, 644.64],
    ["met5", 2.00, 671.84], ["met5", 2507.30, 671.84], ["met5", 2.00, 699.04], ["met5", 2507.30, 699.04],
    ["met5", 2.00, 726.24], ["met5", 2507.30, 726.24], ["met5", 2.00, 753.44], ["met5", 2507.30, 753.44],
    ["met5", 2.00, 780.64], ["met5", 2507.30, 780.64], ["met5", 2.00, 807.84], ["met5", 2507.30, 807.84],
    ["met5", 2.00, 835.04], ["met5", 2507.30, 835.04], ["met5", 2.00, 862.24], ["met5", 2507.30, 862.24],
    ["met5", 2.00, 889.44], ["met5", 2507.30, 889.44], ["met5", 2.00, 916.64], ["met5", 2507.30, 916.64],
    ["met5", 2.00, 943.84], ["met5", 2507.30, 943.84], ["met5", 2.00, 971.04], ["met5", 2507.30, 971.04],
    ["met5", 2.00, 998.24], ["met5", 2507.30, 998.24], ["met5", 2.00, 1025.44], ["met5", 2507.30, 1025.44],
    ["met5", 2.00, 1052.64], ["met5", 2507.30, 1052.64], ["met5", 2.00, 1079.84], ["met5", 2507.30, 1079.84],
    ["met5", 2.00, 1107.04], ["met5", 2507.30, 1107.04], ["met5", 2.00, 1134.24], ["met5", 2507.30, 1134.24],
    ["met5", 2.00, 1161.44], ["met5", 2507.30, 1161.44], ["met5", 2.00, 1188.64], ["met5", 2507.30, 1188.64],
    ["met5", 2.00, 1215.84], ["met5", 2507.30, 1215.84], ["met5", 2.00, 1243.04], ["met5", 2507.30, 1243.04],
    ["met5", 2.00, 1270.24], ["met5", 2507.30, 1270.24], ["met5", 2.00, 1297.44], ["met5", 2507.30, 1297.44],
    ["met5", 2.00, 1324.64], ["met5", 2507.30, 1324.64], ["met5", 2.00, 1351.84], ["met5", 2507.30, 1351.84],
    ["met5", 2.00, 1379.04], ["met5", 2507.30, 1379.04], ["met5", 2.00, 1406.24], ["met5", 2507.30, 1406.24],
    ["met5", 2.00, 1433.44], ["met5", 2507.30, 1433.44], ["met5", 2.00, 1460.64], ["met5", 2507.30, 1460.64],
    ["met5", 2.00, 1487.84], ["met5", 2507.30, 1487.84], ["met5", 2.00, 1515.04], ["met5", 2507.30, 1515.04],
    ["met5", 2.00, 1542.24], ["met5", 2507.30, 1542.24], ["met5", 2.00, 1569.44], ["met5", 2507.30, 1569.44],
    ["met5", 2.00, 1596.64], ["met5", 2507.30, 1596.64], ["met5", 2.00, 1623.84], ["met5", 2507.30, 1623.84],
    ["met5", 2.00, 1651.04], ["met5", 2507.30, 1651.04],
]

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

[[mutants.keep]]
module = "lvp_walker"
reason = "Yosys reads the part-select writes of select_q (base 3 x sel_pos_q, up to 45) with a six-bit signed shift amount and loses every select above bit 32, so the unmutated workload fails"
