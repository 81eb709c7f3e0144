# ============================================================================
# clock_report.tcl : insertion delay and skew of each clock, one corner
# ============================================================================

source flow/config.tcl
source tools/layout.tcl
set_thread_count $threads

set corner  $::env(CLOCK_CORNER)
set report  $::env(CLOCK_REPORT)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty $views/${sram_master}_TT_1p8V_25C.lib
read_db $::env(CLOCK_ODB)

set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
source flow/parasitics.tcl
set corners [list $corner]
extract_routed

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

proc late_arrival {pin} { return [get_property $pin arrival_max_rise] }

proc clocked_by {pin clock} {
    return [expr {[lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $clock] >= 0}]
}

proc summary {pins} {
    set arrivals [lmap pin $pins { late_arrival $pin }]
    set arrivals [lsearch -all -inline -not $arrivals {}]
    if {![llength $arrivals]} { return {} }
    set total 0.0
    foreach arrival $arrivals { set total [expr {$total + $arrival}] }
    set sorted [lsort -real $arrivals]
    return [list [llength $arrivals] [lindex $sorted 0] [expr {$total / [llength $arrivals]}] [lindex $sorted end]]
}

# Registers that take data from a port or give it to one, as sign-off picks
# them: functional ports only, without the clocks, resets and test controls.
set data_inputs  [get_ports {s_axis_* s_axil_* scan_in*}]
set data_outputs [all_outputs]
set port_cells {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to $data_outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    lappend port_cells [get_property $pin instance]
}
set port_cells [lsort -unique $port_cells]

set out [open $report w]
puts $out "corner $corner"
foreach clock {clk_core clk_cfg} {
    set sinks [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"]
    set macro_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name==$sram_master"] \
        -filter "is_clock==1"]
    set macro_pins [lmap pin $macro_pins { if {![clocked_by $pin $clock]} continue; set pin }]
    set port_pins {}
    foreach cell $port_cells {
        foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_clock==1"] {
            if {[clocked_by $pin $clock]} { lappend port_pins $pin }
        }
    }

    lassign [summary $sinks] count least mean most
    if {$count eq ""} {
        puts $out "clock $clock sinks 0"
        continue
    }
    puts $out [format "clock %s sinks %d insertion_min %.3f insertion_mean %.3f insertion_max %.3f skew %.3f" \
        $clock $count $least $mean $most [expr {$most - $least}]]

    lassign [summary $macro_pins] macro_count macro_least macro_mean macro_most
    if {$macro_count ne ""} {
        puts $out [format "macros %s pins %d arrival_min %.3f arrival_max %.3f offset %.3f" \
            $clock $macro_count $macro_least $macro_most [expr {$macro_mean - $mean}]]
    }

    set worst 0.0
    foreach pin $port_pins {
        set arrival [late_arrival $pin]
        if {$arrival eq ""} continue
        set worst [expr {max($worst, abs($arrival - $mean))}]
    }
    puts $out [format "ports %s registers %d deviation %.3f" $clock [llength $port_pins] $worst]
}
close $out
