# ============================================================================
# hold_repair.tcl : one delay cell of the needed size per hold end
# ============================================================================

# Each end under the margin gets one delay cell, the smallest whose fast
# delay covers its need. The resizer's own repair pads in chains of small
# buffers: at release 1.3-85 it put 1,201 cells on 184 base ends at global
# route. The cell goes on the D pin where the end's setup slack pays for the
# cell's slow delay with the guard to spare, else on the nearest input pin
# back along the short path that does. Cells are {cell fast slow} rows,
# shortest first, with delays in ns. A second pass takes ends that one cell
# did not cover, so no end gets more than two. Returns the ends left.
proc repair_hold_sized {margin guard cells passes update} {
    set left {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        eval $update
        set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                       -endpoint_path_count 1 -sort_by_slack]
        set added 0
        set left {}
        set used {}
        foreach path $paths {
            set need [expr {$margin - [get_property $path slack]}]
            set end [get_property $path endpoint]

            set choice [lindex $cells end]
            foreach entry [lreverse $cells] {
                if {[lindex $entry 1] >= $need} { set choice $entry }
            }
            lassign $choice cell fast slow

            set target ""
            foreach point [lreverse [get_property $path points]] {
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
                lappend left [get_full_name $end]
                continue
            }
            dict set used [get_full_name $target] 1
            set name hold_sized_${pass}_$added
            insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $target]] \
                -buffer_name $name -net_name $name
            incr added
        }
        puts "hold sized: pass $pass, [llength $paths] ends under the margin, $added cells,\
              [llength $left] without a pin that pays for the cell"
        if {$added == 0} break
    }
    return $left
}
