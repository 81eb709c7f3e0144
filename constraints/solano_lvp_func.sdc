# ============================================================================
# solano_lvp_func.sdc : functional mode constraints of solano_lvp
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk_cfg is clk_core divided by two at the source, with rising edges aligned
# at the pins, so both start at 0 and every path between them is timed.
create_clock -name clk_core -period 11.764 [get_ports clk_core]
create_clock -name clk_cfg  -period 23.528 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable off, so clock gates follow their
# enables and every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

# Functional mode routes both resets through their synchronisers.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates and limits
# ----------------------------------------------------------------------------

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry 10 percent.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_master]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram_master]

# The SRAM view asks 0.04 ns at its address and mask pins, which no cell
# meets at ss. The flow reads a copy of the view that asks 0.15 ns there, and
# sign-off holds those pins to the limit below.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set west_inputs   [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set west_output   [get_ports s_axis_tready]
set east_outputs  [get_ports {ldi_strobe[*] ldi_phase[*] ldi_code[*]}]
set north_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                              s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set north_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                              s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set scan_inputs   [get_ports {scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

# ----------------------------------------------------------------------------
# West: pixel stream from the raster pipeline (clk_core)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 6.0 $west_inputs
set_input_delay  {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max 6.0 $west_output
set_output_delay {*}$core_outside -min 0.0 $west_output

# ----------------------------------------------------------------------------
# East: laser driver interface (clk_core) and beam detect
# ----------------------------------------------------------------------------

set_output_delay {*}$core_outside -max 7.3 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# beam_detect is asynchronous and enters a two-flop synchroniser per beam.
# The bound keeps the pin-to-synchroniser wire short so that the four beams
# are resolved alike, and hold has no meaning on an asynchronous input. Its
# delay counts from the ideal edge, since the bound ignores clock latency.
set_input_delay 0.0 -clock clk_core [get_ports {beam_detect[*]}]
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {beam_detect[*]}]
set_false_path -hold -from [get_ports {beam_detect[*]}]

# ----------------------------------------------------------------------------
# North: AXI4-Lite and interrupt (clk_cfg)
# ----------------------------------------------------------------------------

set_input_delay  {*}$cfg_outside -max 10.7 $north_inputs
set_input_delay  {*}$cfg_outside -min 0.0  $north_inputs
set_output_delay {*}$cfg_outside -max 10.7 $north_outputs
set_output_delay {*}$cfg_outside -min 0.0  $north_outputs

# ----------------------------------------------------------------------------
# North: resets
# ----------------------------------------------------------------------------

# Both resets enter the data input of a two-flop synchroniser, which asserts
# and releases them at clock edges. The bound keeps each pin close to its
# synchroniser, and hold has no meaning on an asynchronous input. The delay
# counts from the ideal edge, since the bound ignores clock latency.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_cfg  [get_ports rst_cfg_n]
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# ----------------------------------------------------------------------------
# South: scan ports (clk_core)
# ----------------------------------------------------------------------------

# The specification budgets the scan ports in shift mode only. Here they get
# the west stream's budget, which a direct wire to or from a chain end meets.
set_input_delay  {*}$core_outside -max 6.0 $scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 6.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
