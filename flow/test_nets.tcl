# ============================================================================
# test_nets.tcl : buffer trees of the test controls and port buffers
# ============================================================================

source flow/setup.tcl
read_db [stage_file 6_route.odb]
set ::clock_tree_built 1
read_sdc $sdc_func
wire_settings
route_settings

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set rules $platform/rcx_patterns.rules

# scan_en and test_mode are held constant in both modes, so no repair looks at
# their nets, and later repairs had left scan_en with slews of 3.8 ns at ss.
# Their case analysis is lifted here alone, so that repair_design rebuilds
# their trees against the slew and load limits.
unset_case_analysis [get_ports {scan_en test_mode}]
extract_for_timing $rules

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Sign-off's extraction read the rebuilt scan_en tree up to 12% slower than
# the flow's, so the repair keeps a fifth of each slew limit in hand.
# Only the test controls' trees are repaired here. Other nets over a limit
# after routing got buffers that the legaliser moved up to 230 um away
# (runs 43 and 46), and the ECO's routed repair places its own near the wire.
proc test_control_nets {ports} {
    set found {}
    set nets [lmap port $ports { [[ord::get_db_block] findBTerm $port] getNet }]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $found [$net getName]]} continue
            dict set found [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set nets $next
    }
    return $found
}

global_route -start_incremental
buffer_ports -inputs -outputs
set controls [test_control_nets {scan_en test_mode}]
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $controls [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
}
repair_design -slew_margin 20
foreach net $held { $net setDoNotTouch 0 }
puts "test nets: [dict size $controls] nets of the test controls repaired, [llength $held] others held"
detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

route_details 900
set markers [mend_route_markers]
puts "test nets: $markers router markers left"

extract_for_timing $rules
report_check_types -max_slew -max_capacitance -violators > [stage_file reports/test_nets_electrical.rpt]

save_stage 6_test_nets
