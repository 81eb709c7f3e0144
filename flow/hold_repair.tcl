# ============================================================================
# hold_repair.tcl : hold delay on the short path's own branch
# ============================================================================

# The resizer pads a hold miss at the endpoint's D pin, which delays every
# path into that register, the setup-critical ones too. Here each miss whose
# endpoint has little setup slack is padded instead at the pin nearest the
# endpoint that only short paths pass: walking back from D, the first load
# pin whose setup slack covers the delay cell with the guard to spare.
# cells are {cell slow_delay} pairs, longest first; the slow corner's delay
# is what setup pays for the cell.
proc repair_hold_branches {margin guard cells rounds update} {
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        eval $update
        set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                       -endpoint_path_count 1 -sort_by_slack]
        set added 0
        set left 0
        set used {}
        foreach path $paths {
            set need [expr {$margin - [get_property $path slack]}]
            set end [get_property $path endpoint]
            if {[get_property $end slack_max] > $::hold_branch_below} continue

            # Smallest cell of the list that covers the need at a quarter of
            # its slow delay, else the longest
            set choice [lindex $cells 0]
            foreach entry $cells {
                if {[lindex $entry 1] / 4.0 >= $need} { set choice $entry }
            }
            lassign $choice cell slow

            set points [lreverse [get_property $path points]]
            set target ""
            foreach point [lrange $points 1 end] {
                set pin [get_property $point pin]
                if {[string first / [get_full_name $pin]] < 0} break
                if {[get_property $pin direction] ne "input"} continue
                if {[get_property $pin is_clock]} break
                if {[get_property $pin slack_max] > $guard + $slow} {
                    set target $pin
                    break
                }
            }
            if {$target eq "" || [dict exists $used [get_full_name $target]]} {
                incr left
                continue
            }
            dict set used [get_full_name $target] 1
            set name hold_branch_${round}_$added
            insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $target]] \
                -buffer_name $name -net_name $name
            incr added
        }
        puts "hold branches: round $round, [llength $paths] ends under the margin, $added cells, $left left to\
              the endpoint repair"
        incr total $added
        if {$added == 0} break
    }
    return $total
}
