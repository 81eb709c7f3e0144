# ============================================================================
# clock_balance.tcl : mean insertion of the two clocks brought together
# ============================================================================

# Mean late arrival at the clock pins of a clock's registers; with side min,
# the early arrival, which with the fast corner loaded is that corner's.
proc mean_insertion {clock {side max}} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
        set arrival [get_property $pin arrival_${side}_rise]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# The trees are balanced clock by clock, so their mean insertions part by
# the time the parasitics change. Delay cells go between the earlier clock's
# port and its root, and a cell that overshoots the gap past the tolerance is
# taken out for the next smaller one. The caller gives the command that
# brings the parasitics up to date.
# A delay cell taken out again. remove_buffers refuses one that a port
# drives, so its loads go back to its input net by hand.
proc take_out_cell {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "delay cell $name not found" }
    set feed [[$inst findITerm A] getNet]
    set out  [[$inst findITerm X] getNet]
    if {[llength [$out getBTerms]]} { error "delay cell $name drives a port" }
    foreach iterm [$out getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $feed
        $load setDoNotTouch $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

# The two clocks' gaps at the slow and the fast corner, late and early
proc clock_gaps {} {
    return [list [expr {[mean_insertion clk_core] - [mean_insertion clk_cfg]}] \
                 [expr {[mean_insertion clk_core min] - [mean_insertion clk_cfg min]}]]
}

# Both corners count: a cell is kept only if it brings the larger of the two
# gaps down. Clock wires make much of the gap, and they do not scale from
# corner to corner as cells do, so the strip's clocks were 0.170 ns apart at
# ss and 0.151 ns at ff when balanced at ss alone (run 100). Where the two
# gaps have opposite signs no cell at a root can help, and none is tried.
proc balance_clocks {prefix tolerance cells update} {
    eval $update
    lassign [clock_gaps] gap gap_fast
    puts [format "$prefix balance: clk_core - clk_cfg %.3f ns before (%.3f ns early)" $gap $gap_fast]
    set added 0
    set tried 0
    foreach cell $cells {
        while {max(abs($gap), abs($gap_fast)) > $tolerance && $gap * $gap_fast > 0} {
            set early [expr {$gap > 0 ? "clk_cfg" : "clk_core"}]
            set name  ${prefix}_balance_${early}_[incr tried]_
            # A planned trunk's first cell is kept from repair, and insert_buffer
            # would not move it onto the new net.
            set held {}
            foreach iterm [[[[ord::get_db_block] findBTerm $early] getNet] getITerms] {
                if {[[$iterm getInst] isDoNotTouch]} {
                    lappend held [$iterm getInst]
                    [$iterm getInst] setDoNotTouch 0
                }
            }
            set inst  [insert_buffer -buffer_cell $cell -net [get_name [get_nets -of_objects [get_ports $early]]] \
                -buffer_name $name -net_name $name]
            foreach held_inst $held { $held_inst setDoNotTouch 1 }
            eval $update
            lassign [clock_gaps] trial trial_fast
            if {max(abs($trial), abs($trial_fast)) >= max(abs($gap), abs($gap_fast))} {
                take_out_cell [get_name $inst]
                eval $update
                break
            }
            set gap $trial
            set gap_fast $trial_fast
            incr added
        }
    }
    puts [format "$prefix balance: %d delay cells, clk_core %.3f ns, clk_cfg %.3f ns (%.3f and %.3f ns early)" $added \
              [mean_insertion clk_core] [mean_insertion clk_cfg] [mean_insertion clk_core min] [mean_insertion clk_cfg min]]
    return $added
}

# Port budgets count from the mean arrival, so the registers behind the west
# inputs and in front of the east outputs are brought to it. An early group
# of them on one leaf net gets a buffer of its own in front of its clock
# pins, the longest of the list that does not overshoot by the tolerance.
proc port_registers {} {
    set registers {}
    set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
    foreach pin [get_pins -quiet [get_fanout -from $inputs -endpoints_only -flat]] {
        lappend registers [get_cells -of_objects $pin]
    }
    set outputs [get_ports {ldi_strobe[*] ldi_phase[*] ldi_code[*]}]
    foreach pin [get_pins -quiet [get_fanin -to $outputs -startpoints_only -flat]] {
        lappend registers [get_cells -of_objects $pin]
    }
    return [lsort -unique [lmap cell $registers { get_full_name $cell }]]
}

proc port_deviations {registers mean} {
    set early {}
    set worst 0.0
    foreach name $registers {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set deviation [expr {$arrival - $mean}]
        if {abs($deviation) > abs($worst)} { set worst $deviation }
        lappend early [list [get_full_name $pin] $deviation [get_full_name [get_nets -of_objects $pin]]]
    }
    return [list $worst $early]
}

proc align_port_registers {tolerance cells update} {
    eval $update
    set registers [port_registers]
    set mean [mean_insertion clk_core]
    lassign [port_deviations $registers $mean] worst deviations
    puts [format "port registers: %d, worst deviation from the mean %.3f ns before" [llength $registers] $worst]

    set groups {}
    foreach entry $deviations {
        lassign $entry pin deviation net
        if {$deviation < -$tolerance} { dict lappend groups $net [list $pin $deviation] }
    }
    set added 0
    dict for {net members} $groups {
        set pins [lmap member $members { lindex $member 0 }]
        foreach cell $cells {
            set name port_align_$added
            set inst [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name]
            eval $update
            set total 0.0
            foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
            if {$total / [llength $pins] - $mean <= $tolerance} {
                incr added
                break
            }
            remove_buffers [get_name $inst]
            eval $update
        }
    }
    set mean [mean_insertion clk_core]
    lassign [port_deviations $registers $mean] worst deviations
    puts [format "port registers: %d buffers, worst deviation from the mean %.3f ns after" $added $worst]
}
