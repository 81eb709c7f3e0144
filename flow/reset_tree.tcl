# ============================================================================
# reset_tree.tcl : planned buffer trees of the synchronised resets
# ============================================================================

# Points are {iterm x y}. A group is halved at the median of its longer side
# until it holds at most count points within span (half perimeter, um).
proc reset_groups {points count span} {
    set xs [lsort -real [lmap p $points {lindex $p 1}]]
    set ys [lsort -real [lmap p $points {lindex $p 2}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $points] <= $count && $width + $height <= $span} {
        return [list $points]
    }
    if {[llength $points] < 2} { return [list $points] }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [reset_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                   [reset_groups [lrange $sorted $half end] $count $span]]
}

proc iterm_point {iterm units} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Each level is {count span cell held}; the cells and nets of a held level
# are kept from later repair. The inverter of the inverted loads stays on the
# driver's net: behind a leaf it took the whole trunk, and the reset's path
# into u_regs's write logic missed setup by 0.02 ns. The loads of a reset net are grouped by
# place, each group gets a buffer at its centre, and the buffers are grouped
# again at the next level, until the driver's own net holds few enough.
proc build_reset_tree {block name net levels} {
    set units [$block getDbUnitsPerMicron]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getInst] getName] eq "${name}_invert"} continue
        lappend points [iterm_point $iterm $units]
    }
    set loads [llength $points]
    set summary {}
    set keep {}
    set level 0
    foreach entry $levels {
        lassign $entry count span cell held
        if {[llength $points] <= $count} break
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} { error "reset tree: no cell $cell" }
        set next {}
        set index 0
        foreach group [reset_groups $points $count $span] {
            set x [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
            set buffer [odb::dbInst_create $block $master "${name}_${level}_$index"]
            set branch [odb::dbNet_create $block "${name}_${level}_${index}_net"]
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
            $buffer setPlacementStatus PLACED
            if {$held} { lappend keep [$buffer getName] }
            lappend next [iterm_point [$buffer findITerm A] $units]
            incr index
        }
        lappend summary "level $level: $index $cell"
        set points $next
        incr level
    }
    foreach cell $keep {
        set_dont_touch [get_cells $cell]
        set_dont_touch [get_nets ${cell}_net]
    }
    puts "reset tree $name: $loads loads, [join $summary {, }], [llength $points] on the root net"
    return $points
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# A point inside a macro (with margin, um) moves to the nearest side outside it.
proc clear_of_macros {block x y margin} {
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($units) - $margin}]
        set y0 [expr {[$box yMin] / double($units) - $margin}]
        set x1 [expr {[$box xMax] / double($units) + $margin}]
        set y1 [expr {[$box yMax] / double($units) + $margin}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    return [list $x $y]
}

proc trunk_cell {block name cell x y} {
    set units [$block getDbUnitsPerMicron]
    lassign [clear_of_macros $block $x $y 3.0] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $name
    return $inst
}

# Length (um) of a horizontal or vertical segment that lies over macros
proc over_macros {block x0 y0 x1 y1} {
    set units [$block getDbUnitsPerMicron]
    set length 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set bx0 [expr {[$box xMin] / double($units)}]
        set by0 [expr {[$box yMin] / double($units)}]
        set bx1 [expr {[$box xMax] / double($units)}]
        set by1 [expr {[$box yMax] / double($units)}]
        set low_x  [expr {max(min($x0, $x1), $bx0)}]
        set high_x [expr {min(max($x0, $x1), $bx1)}]
        set low_y  [expr {max(min($y0, $y1), $by0)}]
        set high_y [expr {min(max($y0, $y1), $by1)}]
        if {$low_x > $high_x || $low_y > $high_y} continue
        set length [expr {$length + ($high_x - $low_x) + ($high_y - $low_y)}]
    }
    return $length
}

# Repeaters at equal steps of at most spacing um along an L from (x0, y0) to
# the load pin at (x1, y1), across first or up and down first, whichever
# passes less over the SRAMs, round which the wire must go.
proc trunk_wire {block name net x0 y0 load x1 y1} {
    lassign $::reset_trunk spacing - cell
    set across_first [expr {[over_macros $block $x0 $y0 $x1 $y0] + [over_macros $block $x1 $y0 $x1 $y1]}]
    set upright_first [expr {[over_macros $block $x0 $y0 $x0 $y1] + [over_macros $block $x0 $y1 $x1 $y1]}]
    set first_x [expr {$across_first <= $upright_first}]
    set across [expr {abs($x1 - $x0)}]
    set upright [expr {abs($y1 - $y0)}]
    set length [expr {$across + $upright}]
    set steps  [expr {max(1, int(ceil($length / $spacing)))}]
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        set step_x [expr {$x1 > $x0 ? 1 : -1}]
        set step_y [expr {$y1 > $y0 ? 1 : -1}]
        if {$first_x && $along <= $across} {
            set x [expr {$x0 + $step_x * $along}]
            set y $y0
        } elseif {$first_x} {
            set x $x1
            set y [expr {$y0 + $step_y * ($along - $across)}]
        } elseif {$along <= $upright} {
            set x $x0
            set y [expr {$y0 + $step_y * $along}]
        } else {
            set x [expr {$x0 + $step_x * ($along - $upright)}]
            set y $y1
        }
        set repeater [trunk_cell $block ${name}_trunk[incr ::trunk_index] $cell $x $y]
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block [$repeater getName]_net]
        [$repeater findITerm X] connect $net
        lappend ::trunk_nets [$net getName]
    }
    $load connect $net
    return [expr {$steps - 1}]
}

# Points are {iterm x y}. Each node stands at its points' centre and feeds
# the two halves, split at the median of the longer side.
proc trunk_node {block name net x0 y0 points} {
    if {[llength $points] == 1} {
        lassign [lindex $points 0] iterm x y
        return [trunk_wire $block $name $net $x0 $y0 $iterm $x $y]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $points]}]
    lassign [clear_of_macros $block $x $y 3.0] x y
    set node [trunk_cell $block ${name}_trunk[incr ::trunk_index] [lindex $::reset_trunk 1] $x $y]
    set repeaters [trunk_wire $block $name $net $x0 $y0 [$node findITerm A] $x $y]
    set out [odb::dbNet_create $block [$node getName]_net]
    [$node findITerm X] connect $out
    lappend ::trunk_nets [$out getName]

    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis   [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half   [expr {[llength $sorted] / 2}]
    incr repeaters [trunk_node $block $name $out $x $y [lrange $sorted 0 [expr {$half - 1}]]]
    incr repeaters [trunk_node $block $name $out $x $y [lrange $sorted $half end]]
    return $repeaters
}

# The top level's buffers leave the driver's net and are fed by a trunk of
# repeaters and nodes from the driver, all kept from repair.
proc build_reset_trunk {block name net points} {
    set units [$block getDbUnitsPerMicron]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "reset trunk: [$net getName] has no driver" }
    set box [[$driver getInst] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set held {}
    foreach point $points {
        set inst [[lindex $point 0] getInst]
        if {[$inst isDoNotTouch]} { lappend held $inst }
    }
    foreach inst $held { $inst setDoNotTouch 0 }
    foreach point $points { [lindex $point 0] disconnect }

    set ::trunk_cells {}
    set ::trunk_nets  [list [$net getName]]
    set ::trunk_index 0
    set repeaters [trunk_node $block $name $net $x0 $y0 $points]
    foreach inst $held { $inst setDoNotTouch 1 }
    foreach cell $::trunk_cells { set_dont_touch [get_cells $cell] }
    foreach trunk_net $::trunk_nets { set_dont_touch [get_nets $trunk_net] }
    set nodes [expr {[llength $::trunk_cells] - $repeaters}]
    puts [format "reset trunk %s: %d top buffers, %d nodes and %d repeaters from the driver at (%.0f, %.0f)" \
        $name [llength $points] $nodes $repeaters $x0 $y0]
}

# Loads below a net through buffers and inverters, each with its count of
# inversions, and the buffers and inverters passed
proc loads_below {net} {
    set loads {}
    set cells {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry current parity
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__(buf|clkbuf)_} $master]} {
                    lappend cells $inst
                    lappend next [list [[$inst findITerm X] getNet] $parity]
                } elseif {[regexp {__(inv|clkinv)_} $master]} {
                    lappend cells $inst
                    lappend next [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
                } else {
                    lappend loads [list $iterm $parity]
                }
            }
        }
        set nets $next
    }
    return [list $loads $cells]
}

# Instance and pin of the first driver above a net that is neither a buffer
# nor an inverter
proc first_driver {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "reset tree: [$net getName] has no driver" }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
            return [list [$inst getName] [[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The buffers and inverters below a reset driver are taken out. Its loads
# return to the driver's net, and those that took the inverted reset to one
# inverter beside the driver. Returns the two nets.
proc flatten_reset {block name inst pin} {
    set units [$block getDbUnitsPerMicron]
    set root [[[$block findInst $inst] findITerm $pin] getNet]
    lassign [loads_below $root] loads cells
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne $root && ![$net isSpecial]} { set dead([$net getName]) $net }
        }
        odb::dbInst_destroy $cell
    }
    foreach net [array names dead] {
        if {[llength [$dead($net) getITerms]] == 0 && [llength [$dead($net) getBTerms]] == 0} {
            odb::dbNet_destroy $dead($net)
        }
    }

    set inverted ""
    foreach load $loads {
        lassign $load iterm parity
        if {$parity} {
            if {$inverted eq ""} {
                set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4] ${name}_invert]
                set inverted [odb::dbNet_create $block ${name}_inverted]
                [$inverter findITerm A] connect $root
                [$inverter findITerm Y] connect $inverted
                set box [[$block findInst $inst] getBBox]
                $inverter setLocation [$box xMin] [$box yMin]
                $inverter setPlacementStatus PLACED
            }
            $iterm disconnect
            $iterm connect $inverted
        } elseif {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    puts "reset tree $name: [llength $cells] buffers and inverters taken off $inst/$pin, [llength $loads] loads"
    return [list $root $inverted]
}

proc reset_nets {block least} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set resets 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { incr resets }
        }
        if {$resets >= $least} { lappend nets [$net getName] }
    }
    if {![llength $nets]} { error "reset tree: no net drives $least reset pins" }
    return $nets
}
