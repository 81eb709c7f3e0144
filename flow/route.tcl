# ============================================================================
# route.tcl : global route, repair, antennas and detailed route
# ============================================================================

set corners {ss ff}
source flow/setup.tcl
source flow/scan.tcl
source flow/sync_pairs.tcl
read_db [stage_file 5_cts.odb]
set ::clock_tree_built 1
read_modes {func shift}
wire_settings
route_settings

# Global-route estimates of each corner scale the layer values by its rules.
# The tree is built on the plain values: with the scaled ones the tree
# builder made the base's clk_core 7.6 ns late at ss after routing, against
# 5.0 ns (run 104).
if {$estimate_corners} { corner_wire_settings [platform_layer_rc] }

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set reports [stage_file reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The first route may end with overflow in the channel mouths: repair and the
# incremental route change it, and detailed routing clears what is left.
global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Routed clock wires spread each tree (clk_core 0.19 ns at the tree stage,
# 0.42 ns here in run 42) and leave the two trees' mean insertions apart
# again (0.34 ns in release 1.0's base), and hold repair then pads every path
# between them. The trees are evened out and brought together first.
source flow/clock_balance.tcl
source flow/tree_report.tcl
source flow/hold_repair.tcl
report_trees $reports/tree_groute_built.rpt
global_route -start_incremental
even_clock_trees $clock_skew
balance_clocks route $clock_balance $balance_cells {estimate_parasitics -global_routing}

# Evening the trees regroups the leaves, which split a synchroniser pair of
# the strip onto two leaves; the second stage goes back to the first's leaf.
share_sync_leaves [placed_sync_pairs]
report_trees $reports/tree_groute.rpt

# Global placement leaves some registers over the SRAMs, and legalisation
# moves them to either edge, which split a reset leaf of run 47 by 427 um
# (0.92 ns of slew in sign-off). A kept reset net whose pins now spread over
# twice its level's span is left to repair, and so is a trunk wire whose
# ends stand over 1.5 steps apart: where both Ls cross an SRAM, repeaters
# land at its edges, and a 441 um wire of the strip read 1.15 ns of slew.
set loose 0
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
    if {![string match reset_tree_* [$net getName]] || ![$net isDoNotTouch]} continue
    if {[regexp {_trunk\d+_net$} [$net getName]]} {
        set limit [expr {1.5 * [lindex $reset_trunk 0]}]
    } elseif {[regexp {_(\d+)_\d+_net$} [$net getName] - level]} {
        set limit [expr {2 * [lindex $reset_tree_levels $level 1]}]
    } else {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set spread [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($units)}]

    # A trunk wire is measured from its driver to each load.
    if {[regexp {_trunk\d+_net$} [$net getName]]} {
        set spread 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set from [[$iterm getInst] getBBox] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set to [[$iterm getInst] getBBox]
            set distance [expr {(abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])) / double($units)}]
            set spread [expr {max($spread, $distance)}]
        }
    }
    if {$spread > $limit} {
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 0 }
        }
        incr loose
    }
}
puts "reset trees: $loose kept nets spread over their limit, left to repair"

# Routed wires read slower than these estimates, and each net that breaks
# its slew limit after routing gets a buffer where rows have room, which in
# run 43 was 230 um away in the south margin. A fifth of each limit is kept
# in hand here.
repair_design -slew_margin 20
repair_timing -setup -skip_pin_swap
set hold_left [repair_hold_sized $hold_margin $hold_guard $hold_cells $hold_passes {estimate_parasitics -global_routing}]
puts "hold sized: [llength $hold_left] ends left to the routed repair"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
puts "global route:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -scenes {func_ss shift_ss} -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports/groute_setup.rpt
report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports/groute_hold.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A route that does not close stops at the time limit with its markers left
# in the report, for the ECO stage to mend or the record to list.
set route_time_limit 1800
route_details $route_time_limit -output_drc $reports/route_drc.rpt
check_antennas -report_file $reports/route_antenna.rpt

save_stage 6_route
