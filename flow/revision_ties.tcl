# ============================================================================
# revision_ties.tcl : ID revision tie cells as one placed group
# ============================================================================

# The four tie cells of the ID register's metal revision stand in one row,
# fixed, at the centre of the gates that read them, with two free sites
# between neighbours and one at each end, so that a later metal change finds
# them where the record says. They form the group revision_ties.
proc place_revision_ties {block pattern} {
    set units [$block getDbUnitsPerMicron]
    set ties {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend ties $inst }
    }
    set ties [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties]
    if {[llength $ties] != 4} { error "revision ties: [llength $ties] cells match $pattern" }

    # Centre of the pins that the ties drive
    set xs {}
    set ys {}
    foreach tie $ties {
        foreach term {HI LO} {
            set net [[$tie findITerm $term] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set box [[$iterm getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {![llength $xs]} { error "revision ties: no loads" }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # The row at the loads' centre, or the nearest one where the centre falls
    # on an SRAM
    set row ""
    set best ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        set dx [expr {max(0, [$box xMin] - $cx, $cx - [$box xMax] + 1)}]
        set dy [expr {max(0, [$box yMin] - $cy, $cy - [$box yMax] + 1)}]
        if {$best eq "" || $dx + $dy < $best} {
            set best [expr {$dx + $dy}]
            set row $candidate
        }
    }
    if {$row eq ""} { error "revision ties: no rows" }
    set site   [[$row getSite] getWidth]
    set width  [[[lindex $ties 0] getMaster] getWidth]
    set span   [expr {4 * $width + 7 * $site + 2 * $site}]
    set origin [[$row getBBox] xMin]
    set row_y  [[$row getBBox] yMin]

    # Fixed cells already in the row (taps, spares) are stepped over
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        if {[$box yMin] < $row_y + 1 && [$box yMax] > $row_y + 1} { lappend taken [list [$box xMin] [$box xMax]] }
    }
    set left [expr {$origin + (($cx - $span / 2 - $origin) / $site) * $site}]
    set last [expr {$origin + (([[$row getBBox] xMax] - $span - $origin) / $site) * $site}]
    set left [expr {min(max($left, $origin), $last)}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span_taken $taken {
            lassign $span_taken low high
            if {$left < $high && $left + $span > $low} { set left $high; set moved 1 }
        }
    }

    set group [odb::dbGroup_create $block revision_ties]
    set x [expr {$left + $site}]
    foreach tie $ties {
        $tie setOrient [$row getOrient]
        $tie setLocation $x $row_y
        $tie setPlacementStatus FIRM
        $group addInst $tie
        set_dont_touch [get_cells [$tie getName]]
        incr x [expr {$width + 2 * $site}]
    }
    # Where the loads stand on both sides of an SRAM, their centre falls on it
    # and the nearest row is far from all of them (61 um in the strip on the
    # 85 MHz netlist). A load further than load_reach from the group then
    # moves into the rows beside it, for legalisation to settle.
    set load_reach [expr {40.0 * $units}]
    set group_x [expr {($left + $x) / 2}]
    set moved_loads 0
    foreach tie $ties {
        foreach term {HI LO} {
            set net [[$tie findITerm $term] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set box [$load getBBox]
                if {abs([$box xMin] - $group_x) + abs([$box yMin] - $row_y) <= $load_reach} continue
                $load setLocation $group_x [expr {$row_y + (($moved_loads % 2) ? 1 : -1) * [$box getDY]}]
                $load setPlacementStatus PLACED
                incr moved_loads
            }
        }
    }
    puts [format "revision ties: group revision_ties of 4 cells at (%.2f, %.2f), loads' centre (%.2f, %.2f), %d loads moved beside it" \
        [expr {$left / double($units)}] [expr {$row_y / double($units)}] \
        [expr {$cx / double($units)}] [expr {$cy / double($units)}] $moved_loads]
}
