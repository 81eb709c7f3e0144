# ============================================================================
# synth.tcl : gatesyn synthesis of solano_lvp
# ============================================================================

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set segments $::env(SYNTH_SEGMENTS)
set sdc      $::env(SYNTH_SDC)
set files    $::env(SYNTH_FILES)

set cells_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram      sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slow corner sets the time unit, so it is read first and the SRAM last.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib

# Scan flops come in by swap after the floorplan, so synthesis never maps to them.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*
}

read_lef $cells_dir/lef/sky130_fd_sc_hd.tlef
read_lef $cells_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/$sram.lef

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity for the equivalence check and for
# the RTL check of sign-off, which cannot follow merged or inverted flops.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator .

# The count by unit comes from a second build that keeps the modules. The
# layout's netlist is flat, because a kept lvp_beam is built once for all four
# beams and misses the clock by 2.3 ns where the flat build meets it.
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
    set_keep_hierarchy -all -across
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Bits of unpacked arrays are named by their place in the whole array
# (bus_data_q[95]), as the RTL reader of sign-off names them, so that every
# register of the netlist finds its partner in the RTL check.
read_rtl -top $top -parameter SEGMENTS=$segments -arrays registers {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated in the RTL. An always-enabled gate would
# otherwise be dissolved.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

# The tie cells of the ID register's metal revision are kept, each with both
# outputs, so that a metal-only change can move a bit from LO to HI.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__conb_1"]

# Synthesis aims at 90% of each period. Its layout estimate counts a clock
# tree of about 1.1 ns, while the built trees reach the registers at 5 to
# 8 ns at ss, and the 5% derates on the parts of them that two registers do
# not share, with the detours of the crowded channels, took about 1 ns from
# paths that synthesis had met with 0.006 ns to spare (flow run 78). At 90%
# the netlist grows by 704 cells and 857 um2.
set_layout_estimate -figures {aim 0.9}

# The core reset's second bypass, for the configuration side, is a kit cell
# that would otherwise be merged with the first.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__mux2_1"]

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results                 > $out/results.rpt
report_cell_usage              > $out/cell_usage.rpt
report_checks -path_count 20   > $out/paths.rpt
write_netlist -flat -paths $out/$top.v
