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

# The trees are built without skew on purpose. A timing-driven tree left
# 0.8 ns between registers of one table port, which global-route parasitics
# turned into setup misses and hold buffers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_skew -no_timing \
    -apply_ndr $clock_ndr
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Insertion balance
# ----------------------------------------------------------------------------

# The tree builder balances each clock alone, and clk_cfg, with fewer and
# more scattered sinks, comes out earlier. Delay cells between the earlier
# clock's port and its root bring the two mean insertions together. A cell
# that overshoots is taken out again and the next smaller one is tried.
proc mean_insertion {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

proc insertion_gap {} {
    estimate_parasitics -placement
    return [expr {[mean_insertion clk_core] - [mean_insertion clk_cfg]}]
}

set gap [insertion_gap]
set added 0
foreach cell $balance_cells {
    while {abs($gap) > $clock_balance} {
        set early [expr {$gap > 0 ? "clk_cfg" : "clk_core"}]
        set name  balance_${early}_$added
        insert_buffer -buffer_cell $cell -net [get_name [get_nets -of_objects [get_ports $early]]] \
            -buffer_name $name -net_name $name
        set trial [insertion_gap]
        if {abs($trial) >= abs($gap)} {
            # remove_buffers strips every buffer when given no name.
            set last [get_name [get_cells -quiet $name*]]
            if {[llength $last] != 1} { error "delay cell $name not found" }
            remove_buffers $last
            set gap [insertion_gap]
            break
        }
        set gap $trial
        incr added
    }
}
puts [format "clock balance: %d delay cells, clk_core %.3f ns, clk_cfg %.3f ns" $added \
          [mean_insertion clk_core] [mean_insertion clk_cfg]]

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
