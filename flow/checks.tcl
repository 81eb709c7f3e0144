# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# Each check prints one line and raises an error on a fault, so the stage
# that sources it fails and its database is not taken as good.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set text [string trim [sta::redirect_string_end]]
    if {$text ne ""} {
        puts $text
        error "check: unconstrained endpoints"
    }
    puts "check: every endpoint is constrained"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc check_macros {block} {
    set core   [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
        lappend macros $inst
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "check: macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "check: macro [$inst getName] lies outside the core"
        }
        # Manufacturing grid of 5 nm in database units.
        set grid [expr {[$block getDbUnitsPerMicron] / 200}]
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "check: macro [$inst getName] is off the manufacturing grid"
        }
    }
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                error "check: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            }
        }
    }
    if {$count != 8} {
        error "check: $count macros where the design has 8"
    }
    puts "check: $count macros fixed inside the core, on the grid, apart"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc check_supplies {block nets} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                if {$open < 10} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
                incr open
            }
        }
    }
    if {$open} {
        error "check: $open supply pins unconnected"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
    puts "check: every supply pin is on [join $nets { or }], and each grid is whole"
}
