# ============================================================================
# clock_trunk.tcl : clock taps and planned trunks from the clock ports
# ============================================================================

# The tree builder alone made clk_core 17 levels deep (8.2 ns at ss after
# routing): from the north pin it branched two ways at nearly every level.
# Each clock's sinks are grouped by place instead, each group gets a tap
# buffer at its centre, and a trunk of planned nodes and repeaters carries
# the clock from the port to the taps. The tree builder then builds only the
# trees below the taps and below the clock gates.

# Points are {iterm x y}, halved at the median of the longer side until
# there are count groups or a group holds one point.
proc split_points {points count} {
    if {$count <= 1 || [llength $points] < 2} { return [list $points] }
    set xs [lsort -real [lmap p $points {lindex $p 1}]]
    set ys [lsort -real [lmap p $points {lindex $p 2}]]
    set axis   [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] [expr {$count / 2}]] \
                   [split_points [lrange $sorted $half end] [expr {$count / 2}]]]
}

# Sinks of the port's net, halved by place into groups of equal count;
# returns the taps as points {iterm x y}, still on the port's net.
proc clock_taps {block clock groups cell} {
    set units [$block getDbUnitsPerMicron]
    set net [[$block findBTerm $clock] getNet]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend points [iterm_point $iterm $units]
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "clock taps: no cell $cell" }

    set taps {}
    set index 0
    foreach group [split_points $points $groups] {
        set x [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
        lassign [clear_of_macros $block $x $y 3.0] x y
        set tap [odb::dbInst_create $block $master ${clock}_tap_$index]
        set branch [odb::dbNet_create $block ${clock}_tap_${index}_net]
        $branch setSigType CLOCK
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $branch
        }
        [$tap findITerm X] connect $branch
        [$tap findITerm A] connect $net
        $tap setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
        $tap setPlacementStatus PLACED
        lappend taps [iterm_point [$tap findITerm A] $units]
        incr index
    }
    puts "clock taps $clock: [llength $points] sinks on $index taps"
    return $taps
}

# A node stands at the centre of its taps and feeds up to fanout groups of
# them, each over a wire with repeaters round the SRAMs (reset_tree.tcl).
# Each level of nodes is one cell delay, so a node of four halves the levels
# of a binary trunk.
proc clock_node {block name net x0 y0 points fanout} {
    if {[llength $points] == 1} {
        lassign [lindex $points 0] iterm x y
        return [trunk_wire $block $name $net $x0 $y0 $iterm $x $y]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 2}]] / [llength $points]}]
    lassign [clear_of_macros $block $x $y 3.0] x y
    set node [trunk_cell $block ${name}_trunk[incr ::trunk_index] [lindex $::trunk_plan 1] $x $y]
    set repeaters [trunk_wire $block $name $net $x0 $y0 [$node findITerm A] $x $y]
    set out [odb::dbNet_create $block [$node getName]_net]
    [$node findITerm X] connect $out
    lappend ::trunk_nets [$out getName]
    foreach group [split_points $points $fanout] {
        incr repeaters [clock_node $block $name $out $x $y $group $fanout]
    }
    return $repeaters
}

# The taps leave the port's net and are fed by a trunk of nodes from the
# port. Every trunk cell and net is kept from repair and from the tree
# builder.
proc build_clock_trunk {block clock taps fanout} {
    set units [$block getDbUnitsPerMicron]
    set port [$block findBTerm $clock]
    set net  [$port getNet]
    set box  [$port getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    foreach point $taps { [lindex $point 0] disconnect }

    set ::trunk_plan  $::clock_trunk
    set ::trunk_cells {}
    set ::trunk_nets  {}
    set ::trunk_index 0
    set repeaters [clock_node $block ${clock}_clock $net $x0 $y0 $taps $fanout]
    foreach name [concat [list [$net getName]] $::trunk_nets] { [$block findNet $name] setSigType CLOCK }
    set nodes [expr {[llength $::trunk_cells] - $repeaters}]
    puts [format "clock trunk %s: %d taps, %d nodes of up to %d and %d repeaters from the port at (%.0f, %.0f)" \
        $clock [llength $taps] $nodes $fanout $repeaters $x0 $y0]
    return [list $::trunk_cells $::trunk_nets]
}

# Nets that the tree builder is to build on: the taps' nets and every net
# behind a clock gate.
proc clock_tree_roots {block} {
    set roots {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clk_(core|cfg)_tap_\d+$} $name]} {
            lappend roots [[[$inst findITerm X] getNet] getName]
        } elseif {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} { lappend roots [$gated getName] }
        }
    }
    return $roots
}

# Mean clock arrival of the registers below each tap, from the timer's
# current parasitics
proc tap_arrivals {block clock} {
    set arrivals {}
    foreach inst [$block getInsts] {
        if {![regexp "^${clock}_tap_\\d+\$" [$inst getName]]} continue
        set pins [get_fanout -from [get_pins [$inst getName]/X] -endpoints_only -flat]
        set total 0.0
        set count 0
        foreach pin [get_pins -quiet $pins -filter "is_clock==1"] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq ""} continue
            set total [expr {$total + $arrival}]
            incr count
        }
        if {$count} { lappend arrivals [list [$inst getName] [expr {$total / $count}]] }
    }
    return $arrivals
}

# Taps whose registers are early against the clock's latest tap by more than
# the tolerance get delay cells in front of their input. A cell that would
# overshoot the gap past the tolerance is taken out for the next smaller one.
# The caller gives the command that brings the parasitics up to date.
proc balance_taps {block clock tolerance cells update} {
    eval $update
    set arrivals [tap_arrivals $block $clock]
    set means [lmap entry $arrivals {lindex $entry 1}]
    set latest [lindex [lsort -real $means] end]
    puts [format "tap balance %s: %d taps, mean arrivals %.3f to %.3f ns before" $clock \
        [llength $arrivals] [lindex [lsort -real $means] 0] $latest]
    set added 0
    set tried 0
    foreach entry $arrivals {
        lassign $entry tap arrival
        set gap [expr {$latest - $arrival}]
        set feed [get_nets -of_objects [get_pins $tap/A]]
        unset_dont_touch [get_cells $tap]
        unset_dont_touch $feed
        foreach cell $cells {
            while {$gap > $tolerance} {
                set before [get_property [get_pins $tap/A] arrival_max_rise]
                set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $tap/A] \
                    -buffer_name ${tap}_delay_[incr tried]_ -net_name ${tap}_delay_${tried}_]
                eval $update
                set gained [expr {[get_property [get_pins $tap/A] arrival_max_rise] - $before}]
                if {$gained > $gap + $tolerance} {
                    take_out_cell [get_name $inst]
                    eval $update
                    break
                }
                set gap [expr {$gap - $gained}]
                incr added
            }
        }
        set_dont_touch [get_cells $tap]
        set_dont_touch $feed
    }
    foreach cell [get_cells -quiet ${clock}_tap_*_delay_*] { set_dont_touch $cell }
    set means [lmap entry [tap_arrivals $block $clock] {lindex $entry 1}]
    puts [format "tap balance %s: %d delay cells, mean arrivals %.3f to %.3f ns after" $clock $added \
        [lindex [lsort -real $means] 0] [lindex [lsort -real $means] end]]
    return $added
}

# Arrival at each tap's input and the mean of its registers, for the record
proc report_taps {block file} {
    set out [open $file w]
    foreach clock {clk_core clk_cfg} {
        foreach entry [tap_arrivals $block $clock] {
            lassign $entry tap mean
            set inst [$block findInst $tap]
            set box [$inst getBBox]
            set units [$block getDbUnitsPerMicron]
            puts $out [format "%-16s at (%7.1f, %7.1f)  input %.3f  registers %.3f ns" $tap \
                [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                [get_property [get_pins $tap/A] arrival_max_rise] $mean]
        }
    }
    close $out
}
