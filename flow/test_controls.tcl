# ============================================================================
# test_controls.tcl : buffer trees of scan_en and test_mode
# ============================================================================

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

# Only the test controls' trees are repaired, every other net held. Their
# case analysis must be lifted first.
proc repair_test_controls {label} {
    set controls [test_control_nets {scan_en test_mode}]
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $controls [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    repair_design -slew_margin 20
    foreach net $held { $net setDoNotTouch 0 }
    puts "$label: [dict size $controls] nets of the test controls repaired, [llength $held] others held"
}
