# ============================================================================
# layout.tcl : layout tool's own commands behind project names
# ============================================================================

# Clock trees of every clock, balanced without looking at the data paths.
proc build_clock_trees {buffers root skew ndr options} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $skew -no_timing -apply_ndr $ndr {*}$options
}

# Rounds of repair on extracted wires, each routed and extracted again, and
# undone if it loses. Slew repair keeps a fifth of each limit in hand. Hold
# repair pads only ends under the margin: with its own allowance for coupling
# it padded 487 ends that met hold, at their D pins.
proc repair_routed_design {setup_margin hold_margin rules time_limit} {
    repair_routed_timing -rounds 2 -more_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -hold_args {-hold_missed_only} \
        -repair_args {-skip_pin_swap} -design_args {-slew_margin 20} -route_args [list -droute_time_limit $time_limit]
}

# Area that repairs may spend for one percent of the period; the tool's own
# price leaves routed setup misses open where rows have room.
proc price_area_per_period {percent} {
    set_opt_config -area_per_period $percent
}

# One repair of setup and then of hold on the parasitics that the timer holds,
# such as each corner's read from SPEF; hold repair pads only ends under its
# margin, and both keep the setup margin in hand.
proc repair_on_read_parasitics {setup_margin hold_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}

# Router markers mended in place; returns the count left.
proc mend_route_markers {} {
    return [finish_route]
}

# Worst late path of each failing register, with where its time goes.
proc report_late_registers {file} {
    report_failing_paths -file $file
}

# Standing clock trees evened out clock by clock, on the parasitics at hand;
# on a routed design the touched clock nets are routed and extracted again.
proc even_clock_trees {skew} {
    repair_clock_tree -max_skew $skew -no_timing
}

# With slew given, rounds on the routed trees are also judged by the slew at
# the register clock pins.
proc even_routed_clock_trees {skew slew rules time_limit} {
    repair_clock_tree -max_skew $skew -max_slew $slew -no_timing -route_args [list -droute_time_limit $time_limit] \
        -extract_args [list -ext_model_file $rules]
}

# Detailed route on met1 to met4 that stops at a time limit (s), leaving its
# markers for the next stage. Extra arguments are OpenROAD's own.
proc route_details {time_limit args} {
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 -droute_time_limit $time_limit {*}$args
}

# Parasitics for timing from the extraction rules
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Timing-driven global placement from a fixed seed, so that runs repeat
proc place_global {density seed options} {
    global_placement -timing_driven -density $density -random_seed $seed {*}$options
}

# Router markers of a routed design, written to a report; nothing is routed.
proc check_routes {report} {
    detailed_route -check_only -output_drc $report
}
