# ============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ============================================================================

set corners {ss ff}
source flow/setup.tcl
read_db [stage_file 4_place.odb]
read_modes {func shift}
wire_settings

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Both trees are built to one insertion delay, because clk_cfg paths are timed
# against clk_core as synchronous.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_skew
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
foreach mode {func shift} { read_sdc -mode $mode [dict get $sdc_files $mode] }

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports [stage_file reports]
file mkdir $reports

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -scenes func_ss -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/cts_setup.rpt
report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports/cts_hold.rpt

save_stage 5_cts
write_verilog [stage_file 5_cts.v]
