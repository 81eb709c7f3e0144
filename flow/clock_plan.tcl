# ============================================================================
# clock_plan.tcl : planned clock trees of both clocks
# ============================================================================

# Uses clear_of_macros, macro_boxes, round_macros, path_length and
# point_along from reset_tree.tcl.

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

proc plan_box_centre {box units} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# An SRAM clock pin is placed, for grouping, at the centre of the sixteen
# registers of its own bank nearest to it, so that it lands on their leaf.
proc plan_sram_point {iterm registers units} {
    lassign [plan_box_centre [$iterm getBBox] $units] px py
    set prefix [lindex [split [[$iterm getInst] getName] "."] 0]
    set near {}
    foreach entry $registers {
        lassign $entry name x y
        if {![string match "$prefix.*" $name]} continue
        lappend near [list [expr {abs($x - $px) + abs($y - $py)}] $x $y]
    }
    if {![llength $near]} { return [list $px $py] }
    set near [lrange [lsort -real -index 0 $near] 0 15]
    set x [expr {[tcl::mathop::+ {*}[lmap n $near {lindex $n 1}]] / [llength $near]}]
    set y [expr {[tcl::mathop::+ {*}[lmap n $near {lindex $n 2}]] / [llength $near]}]
    return [list $x $y]
}

# Loads of the clock port's net as {iterm x y}
proc plan_sinks {block net} {
    set units [$block getDbUnitsPerMicron]
    set registers {}
    set macros {}
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $iterm
            continue
        }
        lassign [plan_box_centre [$inst getBBox] $units] x y
        lappend registers [list [$inst getName] $x $y]
        lappend points [list $iterm $x $y]
    }
    foreach iterm $macros {
        lappend points [concat [list $iterm] [plan_sram_point $iterm $registers $units]]
    }
    return $points
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Halved at the median of the longer side, so both halves hold alike counts
proc plan_halves {points} {
    set xs [lsort -real [lmap p $points {lindex $p 1}]]
    set ys [lsort -real [lmap p $points {lindex $p 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Halves (fanout 2) or quarters (fanout 4)
proc plan_split {points fanout} {
    set parts [plan_halves $points]
    if {$fanout == 2} { return $parts }
    set quarters {}
    foreach half $parts {
        lappend quarters {*}[plan_halves $half]
    }
    return $quarters
}

proc plan_centre {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 2}]] / [llength $points]}]
    return [list $x $y]
}

# Wire from (x0, y0) to (x1, y1) round the SRAMs: across first or upright
# first, whichever is shorter.
proc plan_path {boxes x0 y0 x1 y1} {
    set across  [concat [list [list $x0 $y0]] [round_macros $boxes $x0 $y0 $x1 $y0] \
                        [lrange [round_macros $boxes $x1 $y0 $x1 $y1] 0 end]]
    set upright [concat [list [list $x0 $y0]] [round_macros $boxes $x0 $y0 $x0 $y1] \
                        [lrange [round_macros $boxes $x0 $y1 $x1 $y1] 0 end]]
    return [expr {[path_length $across] <= [path_length $upright] ? $across : $upright}]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc plan_cell {block name cell x y} {
    set units [$block getDbUnitsPerMicron]
    lassign [clear_of_macros $block $x $y 3.0] x y
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "clock plan: no cell $cell" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend ::clock_plan_cells $name
    return $inst
}

# Repeaters at equal shares of the path; the wire's last net is returned
proc plan_wire {block name from_net path count cell} {
    set length [path_length $path]
    set net $from_net
    if {[llength [$from_net getBTerms]]} {
        lassign [lindex $path 0] x y
        set inst [plan_cell $block ${name}_pin $cell $x $y]
        [$inst findITerm A] connect $net
        set net [[$inst findITerm X] getNet]
    }
    for {set k 1} {$k <= $count} {incr k} {
        lassign [point_along $path [expr {$length * $k / ($count + 1.0)}]] x y
        set inst [plan_cell $block ${name}_r$k $cell $x $y]
        [$inst findITerm A] connect $net
        set net [[$inst findITerm X] getNet]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Distribution
# ----------------------------------------------------------------------------

# Leaves: free sinks halved until a group holds at most count sinks within
# span (half perimeter, um)
proc plan_leaves {points count span} {
    if {[llength $points] < 2} { return [list $points] }
    set xs [lsort -real [lmap p $points {lindex $p 1}]]
    set ys [lsort -real [lmap p $points {lindex $p 2}]]
    if {[llength $points] <= $count && [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $span} {
        return [list $points]
    }
    set leaves {}
    foreach half [plan_halves $points] { lappend leaves {*}[plan_leaves $half $count $span] }
    return $leaves
}

# From each clock pin a trunk of repeaters runs to the centre slot, where the
# root node stands. The free sinks are grouped into leaves, each driven by a
# leaf buffer at its centre; a clock gate drives its own registers as a leaf.
# From the root, every node splits the leaf drivers below it into quarters of
# alike count along the longer side, with its children at their quarters'
# centres, down to the taps, which drive the leaf drivers. Every wire of one
# level, in both clocks, carries as many repeaters as the longest wire of
# that level needs, so each sink of either clock is the same number of like
# stages from its pin.
proc plan_shape {block clock centre levels boxes leaf_count leaf_span} {
    set units [$block getDbUnitsPerMicron]
    set port [$block findBTerm $clock]
    lassign [plan_box_centre [$port getBBox] $units] pin_x pin_y
    set sinks [plan_sinks $block [$port getNet]]

    set drivers {}
    set free {}
    foreach point $sinks {
        set iterm [lindex $point 0]
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend drivers [list [list gate $iterm] {*}[lrange $point 1 2]]
        } else {
            lappend free $point
        }
    }
    set leaves 0
    foreach group [plan_leaves $free $leaf_count $leaf_span] {
        if {![llength $group]} continue
        lappend drivers [list [list leaf $group] {*}[plan_centre $group]]
        incr leaves
    }

    # Nodes are {level parent x y drivers}
    lassign $centre cx cy
    set nodes [list [list 0 -1 $cx $cy $drivers]]
    for {set level 1} {$level <= $levels} {incr level} {
        set count [llength $nodes]
        for {set id 0} {$id < $count} {incr id} {
            lassign [lindex $nodes $id] node_level - - - points
            if {$node_level != $level - 1} continue
            foreach quarter [plan_split $points $::clock_plan_fanout] {
                if {![llength $quarter]} continue
                lassign [clear_of_macros $block {*}[plan_centre $quarter] 3.0] x y
                lappend nodes [list $level $id $x $y $quarter]
            }
        }
    }

    # Each node below the root moves to the middle of the box round what it
    # drives, taps first, which shortens its longest wire.
    for {set level $levels} {$level >= 1} {incr level -1} {
        for {set id 1} {$id < [llength $nodes]} {incr id} {
            lassign [lindex $nodes $id] node_level parent - - below
            if {$node_level != $level} continue
            if {$level == $levels} {
                set points [lmap driver $below { lrange $driver 1 2 }]
            } else {
                set points {}
                foreach child [lsearch -all -index 1 $nodes $id] {
                    lappend points [lrange [lindex $nodes $child] 2 3]
                }
            }
            set xs [lsort -real [lmap p $points {lindex $p 0}]]
            set ys [lsort -real [lmap p $points {lindex $p 1}]]
            lassign [clear_of_macros $block [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}] \
                         [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}] 3.0] x y
            lset nodes $id 2 $x
            lset nodes $id 3 $y
        }
    }

    # Level 0 is the trunk from the pin
    set paths [dict create 0 [plan_path $boxes $pin_x $pin_y $cx $cy]]
    for {set id 1} {$id < [llength $nodes]} {incr id} {
        lassign [lindex $nodes $id] level parent x y
        lassign [lindex $nodes $parent] - - px py
        dict set paths $id [plan_path $boxes $px $py $x $y]
    }
    return [dict create clock $clock nodes $nodes paths $paths sinks $sinks leaves $leaves \
                gates [expr {[llength $drivers] - $leaves}]]
}

proc plan_repeaters {shapes step} {
    set repeaters [dict create]
    foreach shape $shapes {
        set nodes [dict get $shape nodes]
        dict for {id path} [dict get $shape paths] {
            set level [expr {$id == 0 ? 0 : [lindex $nodes $id 0]}]
            set need [expr {max(0, int(ceil([path_length $path] / $step)) - 1)}]
            if {![dict exists $repeaters $level] || [dict get $repeaters $level] < $need} {
                dict set repeaters $level $need
            }
        }
    }
    return $repeaters
}

proc plan_build {block shape repeaters levels cell leaf_cell gate_cell} {
    set clock [dict get $shape clock]
    set nodes [dict get $shape nodes]
    set paths [dict get $shape paths]
    set pin_net [[$block findBTerm $clock] getNet]
    foreach point [dict get $shape sinks] { [lindex $point 0] disconnect }
    set gate_master [[ord::get_db] findMaster $gate_cell]

    set name clkplan_$clock
    set trunk_net [plan_wire $block ${name}_trunk $pin_net [dict get $paths 0] [dict get $repeaters 0] $cell]
    set insts [dict create]
    set taps 0
    set leaf 0
    for {set id 0} {$id < [llength $nodes]} {incr id} {
        lassign [lindex $nodes $id] level parent x y drivers
        set inst [plan_cell $block ${name}_${level}_$id $cell $x $y]
        dict set insts $id $inst
        if {$parent < 0} {
            [$inst findITerm A] connect $trunk_net
        } else {
            set from [[[dict get $insts $parent] findITerm X] getNet]
            set net [plan_wire $block ${name}_${level}_${id} $from [dict get $paths $id] \
                         [dict get $repeaters $level] $cell]
            [$inst findITerm A] connect $net
        }
        if {$level < $levels} continue

        # Tap: its leaf drivers
        set tap_net [[$inst findITerm X] getNet]
        foreach driver $drivers {
            lassign $driver entry x y
            lassign $entry kind members
            if {$kind eq "gate"} {
                set gate [$members getInst]
                $gate swapMaster $gate_master
                $members connect $tap_net
                continue
            }
            set buffer [plan_cell $block ${name}_leaf_$leaf $leaf_cell $x $y]
            lappend ::clock_plan_leaves ${name}_leaf_$leaf
            [$buffer findITerm A] connect $tap_net
            set leaf_net [[$buffer findITerm X] getNet]
            foreach point $members { [lindex $point 0] connect $leaf_net }
            incr leaf
        }
        incr taps
    }

    set longest [dict create]
    dict for {id path} $paths {
        set level [expr {$id == 0 ? 0 : [lindex $nodes $id 0]}]
        set length [path_length $path]
        if {![dict exists $longest $level] || [dict get $longest $level] < $length} { dict set longest $level $length }
    }
    puts [format "clock plan %s: %d sinks on %d leaves and %d gates, %d taps, longest wire by level %s um" \
              $clock [llength [dict get $shape sinks]] [dict get $shape leaves] [dict get $shape gates] $taps \
              [lmap length [dict values $longest] { format %.0f $length }]]
}

proc plan_clocks {block clocks levels step cell leaf_count leaf_span leaf_cell gate_cell} {
    set centre [plan_centre_slot $block]
    set boxes [macro_boxes $block 3.0]
    set shapes [lmap clock $clocks { plan_shape $block $clock $centre $levels $boxes $leaf_count $leaf_span }]
    set repeaters [plan_repeaters $shapes $step]
    puts "clock plan: centre [lmap v $centre { format %.1f $v }], repeaters by level [dict values $repeaters]"
    foreach shape $shapes {
        plan_build $block $shape $repeaters $levels $cell $leaf_cell $gate_cell
    }
}

# ----------------------------------------------------------------------------
# Leaves by unit
# ----------------------------------------------------------------------------

# A register's unit is its instance path without the register's own name,
# cut to depth names; an SRAM clock pin belongs to its bank.
proc plan_unit {name depth is_macro} {
    set parts [lrange [split $name .] 0 end-1]
    if {$is_macro} { return [join [lrange $parts 0 1] .] }
    return [join [lrange $parts 0 [expr {$depth - 1}]] .]
}

# The free sinks of each clock are grouped by unit, and each unit's sinks
# are halved into leaves of at most count sinks within span um (half
# perimeter). Each leaf gets a buffer at its centre on the pin's net, sized
# by its load, and the tree builder then builds the levels above the leaf
# buffers and below the clock gates. A group of fewer than least sinks, a
# unit's outliers, stays on the pin's net for the tree builder's own leaves
# (size 0 in the count).
proc plan_unit_leaves {block clock count span depth cells least} {
    set units [$block getDbUnitsPerMicron]
    set port [$block findBTerm $clock]
    set pin_net [$port getNet]
    set by_unit [dict create]
    foreach point [plan_sinks $block $pin_net] {
        set inst [[lindex $point 0] getInst]
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
        dict lappend by_unit [plan_unit [$inst getName] $depth [[$inst getMaster] isBlock]] $point
    }
    set leaf 0
    set sizes [dict create]
    dict for {unit points} $by_unit {
        foreach group [plan_leaves $points $count $span] {
            if {[llength $group] < $least} {
                dict incr sizes 0 [llength $group]
                continue
            }
            set cell [lindex $cells end]
            foreach {floor master} $cells {
                if {[llength $group] >= $floor} { set cell $master; break }
            }
            set buffer [plan_cell $block clkleaf_${clock}_$leaf $cell {*}[plan_centre $group]]
            set leaf_net [[$buffer findITerm X] getNet]
            foreach point $group {
                [lindex $point 0] disconnect
                [lindex $point 0] connect $leaf_net
            }
            [$buffer findITerm A] connect $pin_net
            dict incr sizes [llength $group]
            incr leaf
        }
    }
    puts [format "clock leaves %s: %d units, %d leaves, sinks by leaf %s" $clock [dict size $by_unit] $leaf \
              [lmap {size number} [lsort -integer -stride 2 -index 0 $sizes] { list $size $number }]]
}

# The root stands above the open middle slot of the SRAM stack, halfway
# between the middle row's top and the north row's bottom, where the trunk
# from the north pins arrives without going round a bank.
proc plan_centre_slot {block} {
    set units [$block getDbUnitsPerMicron]
    set boxes [lsort -real -index 1 [macro_boxes $block 0.0]]
    set rows [lsort -unique -real [lmap box $boxes {lindex $box 1}]]
    if {[llength $rows] != 3} { error "clock plan: expected three SRAM rows, found [llength $rows]" }
    set middle [lindex $rows 1]
    set xs {}
    foreach box $boxes {
        if {[lindex $box 1] == $middle} { lappend xs [lindex $box 0] [lindex $box 2] }
    }
    set xs [lsort -real $xs]
    if {[llength $xs] != 4} { error "clock plan: expected two banks in the middle row" }
    set middle_box [lindex [lsearch -all -inline -real -index 1 $boxes $middle] 0]
    set x [expr {([lindex $xs 1] + [lindex $xs 2]) / 2.0}]
    set y [expr {([lindex $middle_box 3] + [lindex $rows 2]) / 2.0}]
    return [list $x $y]
}

# The planned levels above the leaves stay as built: later repair may not
# resize, move or buffer them. Leaf buffers and their nets stay free.
proc plan_keep {block} {
    foreach name $::clock_plan_cells {
        if {$name in $::clock_plan_leaves} continue
        set inst [$block findInst $name]
        $inst setDoNotTouch 1
        foreach pin {A X} {
            set net [[$inst findITerm $pin] getNet]
            if {![llength [$net getBTerms]]} { $net setDoNotTouch 1 }
        }
    }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Leaf drivers below a planned cell, through the planned cells
proc plan_drivers_below {inst} {
    set out [$inst findITerm X]
    if {$out eq "NULL"} { return [list $inst] }
    set found {}
    foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set name [$load getName]
        if {[string match clkplan_* $name] && !($name in $::clock_plan_leaves)} {
            lappend found {*}[plan_drivers_below $load]
        } else {
            lappend found $load
        }
    }
    return $found
}

proc plan_output_arrival {inst} {
    set pin [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]
    return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc plan_nodes {block clock} {
    set nodes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name in $::clock_plan_leaves} continue
        if {![regexp "^clkplan_${clock}_(\\d+)_\\d+\$" $name - level]} continue
        lappend nodes [list $level $inst]
    }
    return [lsort -integer -index 0 $nodes]
}

proc plan_latest {block clock} {
    set root [lindex [plan_nodes $block $clock] 0 1]
    set latest 0.0
    foreach driver [plan_drivers_below $root] { set latest [expr {max($latest, [plan_output_arrival $driver])}] }
    return $latest
}

# Every planned cell below the root is given the slowest size of its ladder
# that keeps each leaf driver below it no later than the target, from the
# root down, so that the planned stages take up the differences of wire that
# the shape leaves. ladders is {kind {cells, fastest first}} for node, leaf
# and gate. Timing is updated cell by cell on the parasitics at hand.
proc plan_balance {block clock ladders target} {
    set nodes [plan_nodes $block $clock]
    set drivers [plan_drivers_below [lindex $nodes 0 1]]
    set resized 0
    foreach entry [concat [lrange $nodes 1 end] [lmap driver $drivers { list leaf $driver }]] {
        lassign $entry level inst
        set below [expr {$level eq "leaf" ? [list $inst] : [plan_drivers_below $inst]}]
        set kind [expr {$level ne "leaf" ? "node" : ([$inst findITerm GCLK] ne "NULL" ? "gate" : "leaf")}]
        set ladder [dict get $ladders $kind]
        set chosen [lindex $ladder 0]
        foreach cell $ladder {
            replace_cell [get_cells [$inst getName]] $cell
            set worst 0.0
            foreach driver $below { set worst [expr {max($worst, [plan_output_arrival $driver])}] }
            if {$worst > $target} break
            set chosen $cell
        }
        replace_cell [get_cells [$inst getName]] $chosen
        if {$chosen ne [lindex $ladder 0]} { incr resized }
    }
    set arrivals [lsort -real [lmap driver $drivers { plan_output_arrival $driver }]]
    puts [format "clock plan %s balance: target %.3f ns, %d cells made slower, leaf drivers %.3f to %.3f ns" \
              $clock $target $resized [lindex $arrivals 0] [lindex $arrivals end]]
}
