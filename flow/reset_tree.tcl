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

# Macro boxes in um, grown by margin
proc macro_boxes {block margin} {
    set units [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / double($units) - $margin}] [expr {[$box yMin] / double($units) - $margin}] \
                            [expr {[$box xMax] / double($units) + $margin}] [expr {[$box yMax] / double($units) + $margin}]]
    }
    return $boxes
}

# A straight segment that crosses a macro goes round it on the nearer side,
# along the channel beside it. Returns the corner points after (x0, y0).
proc round_macros {boxes x0 y0 x1 y1} {
    set upright [expr {$x0 == $x1}]
    set crossed {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$upright} {
            if {$x0 <= $bx0 || $x0 >= $bx1 || max($y0, $y1) <= $by0 || min($y0, $y1) >= $by1} continue
            if {min($y0, $y1) > $by0 || max($y0, $y1) < $by1} continue
            lappend crossed [list [expr {$y1 > $y0 ? $by0 : -$by1}] $box]
        } else {
            if {$y0 <= $by0 || $y0 >= $by1 || max($x0, $x1) <= $bx0 || min($x0, $x1) >= $bx1} continue
            if {min($x0, $x1) > $bx0 || max($x0, $x1) < $bx1} continue
            lappend crossed [list [expr {$x1 > $x0 ? $bx0 : -$bx1}] $box]
        }
    }
    set corners {}
    foreach entry [lsort -real -index 0 $crossed] {
        lassign [lindex $entry 1] bx0 by0 bx1 by1
        if {$upright} {
            set side [expr {abs($x0 - $bx0) <= abs($bx1 - $x0) ? $bx0 : $bx1}]
            set enter [expr {$y1 > $y0 ? $by0 : $by1}]
            set leave [expr {$y1 > $y0 ? $by1 : $by0}]
            lappend corners [list $x0 $enter] [list $side $enter] [list $side $leave] [list $x0 $leave]
        } else {
            set side [expr {abs($y0 - $by0) <= abs($by1 - $y0) ? $by0 : $by1}]
            set enter [expr {$x1 > $x0 ? $bx0 : $bx1}]
            set leave [expr {$x1 > $x0 ? $bx1 : $bx0}]
            lappend corners [list $enter $y0] [list $enter $side] [list $leave $side] [list $leave $y0]
        }
    }
    lappend corners [list $x1 $y1]
    return $corners
}

proc path_length {points} {
    set length 0.0
    for {set k 1} {$k < [llength $points]} {incr k} {
        lassign [lindex $points [expr {$k - 1}]] xa ya
        lassign [lindex $points $k] xb yb
        set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
    }
    return $length
}

# Point at a distance along a path of corner points
proc point_along {points distance} {
    for {set k 1} {$k < [llength $points]} {incr k} {
        lassign [lindex $points [expr {$k - 1}]] xa ya
        lassign [lindex $points $k] xb yb
        set piece [expr {abs($xb - $xa) + abs($yb - $ya)}]
        if {$distance <= $piece || $k == [llength $points] - 1} {
            set share [expr {$piece > 0 ? min(1.0, double($distance) / $piece) : 0.0}]
            return [list [expr {$xa + ($xb - $xa) * $share}] [expr {$ya + ($yb - $ya) * $share}]]
        }
        set distance [expr {$distance - $piece}]
    }
}

# Repeaters at equal steps of at most spacing um along an L from (x0, y0) to
# the load pin at (x1, y1), across first or up and down first, whichever is
# shorter once each crossed SRAM is gone round along its channel. Repeaters
# then stand in the channels, at the planned spacing along the wire's way.
proc trunk_wire {block name net x0 y0 load x1 y1} {
    lassign $::reset_trunk spacing - cell
    set boxes [macro_boxes $block 3.0]
    set across_first [concat [list [list $x0 $y0]] [round_macros $boxes $x0 $y0 $x1 $y0]]
    set across_first [concat $across_first [lrange [round_macros $boxes $x1 $y0 $x1 $y1] 0 end]]
    set upright_first [concat [list [list $x0 $y0]] [round_macros $boxes $x0 $y0 $x0 $y1]]
    set upright_first [concat $upright_first [lrange [round_macros $boxes $x0 $y1 $x1 $y1] 0 end]]
    set path [expr {[path_length $across_first] <= [path_length $upright_first] ? $across_first : $upright_first}]
    set length [path_length $path]
    set steps  [expr {max(1, int(ceil($length / $spacing)))}]
    for {set step 1} {$step < $steps} {incr step} {
        lassign [point_along $path [expr {$length * $step / $steps}]] x y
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

# Loads of a reset net other than asynchronous set and reset pins are the
# synchronous clears of registers that the other domain reads, whose clear
# is a data path of one cycle. They leave the planned tree's leaves for a
# net of their own, fed by a buffer placed beside the driver and left to
# repair; the tree built after takes that buffer's input as a leaf load.
# Grouped into the leaves, the clear of the strip's facet counters took
# 9.5 ns at ss and missed setup by 0.33 ns (run 105). Returns the loads
# moved.
proc split_reset_data {block name net inst} {
    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} continue
        if {[string match *_invert [[$iterm getInst] getName]]} continue
        lappend moved $iterm
    }
    if {![llength $moved]} { return 0 }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] ${name}_data]
    set data [odb::dbNet_create $block ${name}_data_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $data
    set box [[$block findInst $inst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $data
    }
    return [llength $moved]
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

# ----------------------------------------------------------------------------
# Leaves after legalisation
# ----------------------------------------------------------------------------

# Legalisation moves registers that global placement left over the SRAMs to
# either edge, so a leaf can spread far beyond its span. Left to repair, such
# a leaf became a chain of up to 13 buffers. Its loads are grouped again from
# where they stand: the leaf buffer takes the first group and moves to its
# centre, and each other group gets a buffer of its own on the same parent.
proc regroup_reset_leaves {block levels} {
    set units [$block getDbUnitsPerMicron]
    lassign [lindex $levels 0] count span cell
    set master [[ord::get_db] findMaster $cell]
    set split 0
    set added 0
    foreach net [$block getNets] {
        if {![regexp {^reset_tree_.*_0_\d+_net$} [$net getName]]} continue
        set points {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            lappend points [iterm_point $iterm $units]
        }
        if {$driver eq "" || [llength $points] < 2} continue
        set groups [reset_groups $points $count $span]
        if {[llength $groups] < 2} continue

        set parent [[$driver findITerm A] getNet]
        unset_dont_touch [get_cells [$driver getName]]
        unset_dont_touch [get_nets [$net getName]]
        unset_dont_touch [get_nets [$parent getName]]
        foreach object [list $driver $net $parent] { $object setDoNotTouch 0 }
        set kept {}
        set index 0
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
            if {$index == 0} {
                set buffer $driver
                set branch $net
            } else {
                set buffer [odb::dbInst_create $block $master "[$driver getName]_split$index"]
                set branch [odb::dbNet_create $block "[$driver getName]_split${index}_net"]
                [$buffer findITerm A] connect $parent
                [$buffer findITerm X] connect $branch
                foreach point $group {
                    set iterm [lindex $point 0]
                    $iterm disconnect
                    $iterm connect $branch
                }
                incr added
            }
            $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
            $buffer setPlacementStatus PLACED
            lappend kept $buffer $branch
            incr index
        }
        foreach {buffer branch} $kept {
            set_dont_touch [get_cells [$buffer getName]]
            set_dont_touch [get_nets [$branch getName]]
        }
        set_dont_touch [get_nets [$parent getName]]
        incr split
    }
    puts "reset leaves: $split spread by legalisation, split with $added more buffers"
}

# A trunk wire whose ends legalisation left over 1.5 steps apart gets one
# more repeater halfway along its L, kept like the rest.
proc mend_trunk_wires {block} {
    set units [$block getDbUnitsPerMicron]
    lassign $::reset_trunk spacing - cell
    set master [[ord::get_db] findMaster $cell]
    set added 0
    foreach net [$block getNets] {
        if {![regexp {^reset_tree_.*_trunk\d+_net$} [$net getName]]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} continue
        set from [[$driver getInst] getBBox]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set to [[$iterm getInst] getBBox]
            set dx [expr {([$to xMin] - [$from xMin]) / double($units)}]
            set dy [expr {([$to yMin] - [$from yMin]) / double($units)}]
            if {abs($dx) + abs($dy) <= 1.5 * $spacing} continue
            unset_dont_touch [get_nets [$net getName]]
            $net setDoNotTouch 0
            set name "[[$driver getInst] getName]_mend$added"
            set x [expr {[$from xMin] / double($units) + $dx / 2.0}]
            set y [expr {[$from yMin] / double($units) + $dy / 2.0}]
            lassign [clear_of_macros $block $x $y 3.0] x y
            set repeater [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            $repeater setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
            $repeater setPlacementStatus PLACED
            set load [$iterm getInst]
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            [$repeater findITerm A] connect $net
            [$repeater findITerm X] connect $branch
            $iterm connect $branch
            if {$held} { $load setDoNotTouch 1 }
            set_dont_touch [get_cells $name]
            set_dont_touch [get_nets ${name}_net]
            set_dont_touch [get_nets [$net getName]]
            incr added
        }
    }
    puts "reset trunk: $added wires stretched by legalisation, mended with a repeater halfway"
}

# The test-bypass mux of each reset synchroniser stands beside its second
# stage, where the trunk starts. Placed by timing, the mux of the strip's
# core reset stood 330 um away, and repair strung six buf_1 on the wire.
proc place_reset_muxes {block pairs} {
    set moved 0
    foreach pair $pairs {
        lassign $pair first second
        if {![string match *_reset_sync.* [$second getName]]} continue
        foreach iterm [[[$second findITerm Q] getNet] getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $second || ![string match *__mux2_* [[$inst getMaster] getName]]} continue
            lassign [$second getLocation] x y
            $inst setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    puts "reset muxes: $moved moved beside their synchroniser"
}
