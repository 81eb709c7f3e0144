# ============================================================================
# clock_levels.tcl : clock trees level by level on sign-off's parasitics
# ============================================================================

source flow/config.tcl
source flow/tree_report.tcl
set_thread_count 4

set corner $::env(LEVELS_CORNER)
set report $::env(LEVELS_REPORT)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty $views/${sram_master}_TT_1p8V_25C.lib
read_db $::env(LEVELS_ODB)

# at_mean_arrival picks its register when the constraints are read, so the
# parasitics come first. Without a SPEF the tree stage's own estimates stand.
if {$::env(LEVELS_SPEF) ne ""} {
    read_spef $::env(LEVELS_SPEF)
} else {
    source $platform/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock  -layers {met3 met4}
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_cmd_units -time ns -capacitance fF

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [expr {[$wire getLength] / double($::units)}]
}

# Half perimeter of the driver and its loads, in um
proc spread {net from} {
    lassign $from left bottom
    lassign $from right top
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [[$iterm getInst] getBBox]] x y
        set left [expr {min($left, $x)}]
        set right [expr {max($right, $x)}]
        set bottom [expr {min($bottom, $y)}]
        set top [expr {max($top, $y)}]
    }
    return [expr {$right - $left + $top - $bottom}]
}

proc arrival {name} {
    set value [tree_pin_arrival $name]
    return [expr {$value eq "" ? 0.0 : $value}]
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Each level's cells with the wire that feeds them: the nets from the level
# above (the port's for level 1), their routed length and the half perimeter
# of their pins. Nets that drive registers alone are the sink wire.
proc report_levels {clock out} {
    set port [$::block findBTerm $clock]
    set nets [list [list [$port getNet] [centre [$port getBBox]] 0.0]]
    set level 0
    set trunk 1
    while {[llength $nets]} {
        incr level
        set next {}
        set masters {}
        set routed {}
        set spreads {}
        set fanouts {}
        set arrivals {}
        set cell_delays {}
        set wire_delays {}
        set sink_wire 0.0
        set sinks 0
        foreach entry $nets {
            lassign $entry net from driver_arrival
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set output ""
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set output $term }
                }
                if {![tree_stage_cell $master] || [[$iterm getMTerm] getName] ni {A CLK} || $output eq ""} {
                    incr sinks
                    continue
                }
                incr loads
                set name [$inst getName]
                set input_arrival [arrival $name/[[$iterm getMTerm] getName]]
                set output_arrival [arrival $name/[[$output getMTerm] getName]]
                dict incr masters [regsub {^sky130_fd_sc_hd__} $master {}]
                lappend arrivals $output_arrival
                lappend cell_delays [expr {$output_arrival - $input_arrival}]
                lappend wire_delays [expr {$input_arrival - $driver_arrival}]
                lappend next [list [$output getNet] [centre [$inst getBBox]] $output_arrival $name $master]
            }
            if {$loads} {
                lappend routed [routed_length $net]
                lappend spreads [spread $net $from]
                lappend fanouts $loads
            } else {
                set sink_wire [expr {$sink_wire + [routed_length $net]}]
            }
        }
        if {![llength $arrivals]} {
            puts $out [format "%s sinks     nets %4d  wire %9.1f um  pins %d" $clock [llength $nets] $sink_wire $sinks]
            break
        }

        set text {}
        dict for {master count} $masters { lappend text "$master $count" }
        set total [tcl::mathop::+ {*}$routed]
        set direct [tcl::mathop::+ {*}$spreads]
        puts $out [format "%s level %2d  cells %4d  nets %4d  fanout %4.1f  wire %9.1f um  HPWL %9.1f um\
            longest %7.1f um  arrival %.3f ns  cell %.3f ns  wire %.3f ns  sink wire %8.1f um  sinks %5d  %s" \
            $clock $level [llength $arrivals] [llength $routed] [mean $fanouts] $total $direct \
            [lindex [lsort -real $routed] end] [mean $arrivals] [mean $cell_delays] [mean $wire_delays] \
            $sink_wire $sinks [join [lsort $text] ", "]]

        # The trunk, down to the first level of more than one cell
        if {$trunk} {
            foreach entry $next {
                lassign $entry net place output_arrival name master
                lassign $place x y
                puts $out [format "%s trunk %2d  %-34s %-16s (%7.1f, %7.1f)  wire in %7.1f um, HPWL %7.1f um\
                    arrival %.3f ns" $clock $level $name [regsub {^sky130_fd_sc_hd__} $master {}] $x $y \
                    [lindex $routed 0] [lindex $spreads 0] $output_arrival]
            }
            if {[llength $next] > 1} { set trunk 0 }
        }
        set nets $next
    }

    set pins [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"]
    set sink_arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    puts $out [format "%s register clock pins %d  mean arrival %.3f ns" $clock [llength $sink_arrivals] \
        [mean $sink_arrivals]]
}

set out [open $report w]
puts $out "corner $corner"
foreach clock {clk_core clk_cfg} { report_levels $clock $out }
close $out
