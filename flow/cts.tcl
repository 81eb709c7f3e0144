# ============================================================================
# cts.tcl : clock trees, then setup repair
# ============================================================================

set corners {ss ff}
source flow/setup.tcl
source flow/scan.tcl
source flow/sync_pairs.tcl
source flow/clock_balance.tcl
read_db [stage_file 4_place.odb]
read_modes {func shift}
wire_settings

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------

# The placer spreads the registers of some table words along a whole channel
# (up to 700 um for a threshold word), and the router then led the gated net
# round crowded gcells to 2.7 mm, far over the slew limit. A gate whose
# registers spread wider than gate_span gets a copy for each group of them,
# placed among them, so that the main tree carries the clock across the
# channel and every gated net stays short. The groups come from halving the
# registers at the median of the longer side until each fits gate_group_span.
proc span_of {points} {
    set xs [lsort -real [lmap p $points {lindex $p 1}]]
    set ys [lsort -real [lmap p $points {lindex $p 2}]]
    return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc split_groups {points limit {count 0}} {
    lassign [span_of $points] width height
    if {($width + $height <= $limit && ($count == 0 || [llength $points] <= $count)) || [llength $points] < 4} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $count] \
                   [split_groups [lrange $sorted $half end] $limit $count]]
}

proc copy_spread_clock_gates {span group_span {count 0}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set copies 0
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {![string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} continue
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue

        set points {}
        foreach pin [$gated getITerms] {
            if {[$pin isOutputSignal]} continue
            set box [[$pin getInst] getBBox]
            lappend points [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                                [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
        }
        lassign [span_of $points] width height
        if {$width + $height <= $span && ($count == 0 || [llength $points] <= $count)} continue

        # The group nearest the gate stays on it
        set box [$gate getBBox]
        set gate_x [expr {[$box xMin] / double($units)}]
        set gate_y [expr {[$box yMin] / double($units)}]
        set groups {}
        foreach group [split_groups $points $group_span $count] {
            set x [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
            lappend groups [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $x $y $group]
        }
        set groups [lsort -real -index 0 $groups]

        set number 0
        foreach entry [lrange $groups 1 end] {
            lassign $entry distance x y group
            set name "[$gate getName]_copy$number"
            set copy [odb::dbInst_create $block $master $name]
            foreach term {CLK GATE SCE} {
                [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_copy$number"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach point $group {
                set pin [lindex $point 0]
                $pin disconnect
                $pin connect $net
            }
            $copy setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
            $copy setPlacementStatus PLACED
            incr number
            incr copies
        }
    }
    puts "clock gates: $copies copies"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# With clock_plan_levels set, both trees are planned by script, leaves
# included, and the tree builder builds nothing; else it builds whole trees
# from the pins. Its trees are built without skew on purpose: a
# timing-driven tree left 0.8 ns between registers of one table port, which
# global-route parasitics turned into setup misses and hold buffers.
set block [ord::get_db_block]
set gate_count 0
if {$clock_plan_levels ne ""} {
    lassign $clock_plan_gate_spans gate_span gate_group_span
    set gate_count $clock_plan_leaf_count
}
copy_spread_clock_gates $gate_span $gate_group_span $gate_count

set clock_plan_cells  {}
set clock_plan_leaves {}
if {$clock_plan_leaves_by_unit} {
    source flow/reset_tree.tcl
    source flow/clock_plan.tcl
    foreach clock {clk_core clk_cfg} {
        plan_unit_leaves $block $clock $clock_plan_leaf_count $clock_plan_leaf_span $clock_plan_unit_depth \
            $clock_plan_leaf_cells $clock_plan_leaf_least
    }
}
if {$clock_plan_levels ne ""} {
    source flow/reset_tree.tcl
    source flow/clock_plan.tcl
    plan_clocks $block {clk_core clk_cfg} $clock_plan_levels $clock_plan_step $clock_plan_cell \
        $clock_plan_leaf_count $clock_plan_leaf_span $clock_plan_leaf_cell $clock_plan_gate
}
global_connect
detailed_placement
check_placement -verbose

if {$clock_plan_levels ne ""} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    if {$clock_plan_tolerance ne ""} {
        set target [expr {max([plan_latest $block clk_core], [plan_latest $block clk_cfg]) + $clock_plan_tolerance}]
        foreach clock {clk_core clk_cfg} { plan_balance $block $clock $clock_plan_ladders $target }
    }
    plan_keep $block
} else {
    build_clock_trees $clock_buffers $clock_root $clock_skew $clock_ndr $clock_tree_options
}
share_sync_leaves [placed_sync_pairs]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Insertion balance and port registers
# ----------------------------------------------------------------------------

# The tree builder balances each clock alone, and clk_cfg, with fewer and
# more scattered sinks, comes out earlier.
balance_clocks cts $clock_balance $balance_cells {estimate_parasitics -placement}
align_port_registers $port_tolerance $port_cells {estimate_parasitics -placement}

source flow/tree_report.tcl
file mkdir [stage_file reports]
report_trees [stage_file reports/tree_cts.rpt]

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
foreach mode {func shift} { read_sdc -mode $mode [dict get $sdc_files $mode] }

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold waits for global-route parasitics, so that no end is padded twice.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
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
