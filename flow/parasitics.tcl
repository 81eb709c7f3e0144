# ============================================================================
# parasitics.tcl : extraction of routed wires for the flow's timing
# ============================================================================

# Routed wires are timed on parasitics extracted as sign-off extracts them
# (sign-off's timing help, corners and parasitics): each corner with the
# kit's rules for it and with the kit's cut resistances, by the open timer's
# extractor in sessions of its own (flow/extract.tcl), and each scene reads
# its own corner's. A session without modes times its one corner, and keep
# names a file that takes a copy of that corner's SPEF. With
# routed_extraction set to nominal, every corner takes the flow kit's nominal
# rules in the layout tool instead, as the flow did up to run 101.
proc extract_routed {{keep ""}} {
    if {$::routed_extraction eq "nominal"} {
        extract_for_timing $::platform/rcx_patterns.rules
        return
    }
    # A folder for each session, since stages and reports run side by side.
    set folder [file normalize [file join $::build $::revision parasitics [pid]]]
    file mkdir $folder
    write_def $folder/layout.def
    set lefs [list $::platform/lef/sky130_fd_sc_hd.tlef $::platform/lef/sky130_fd_sc_hd_merged.lef \
                  [file normalize $::views/$::sram_master.lef]]
    set jobs {}
    foreach corner $::corners {
        lappend jobs "EXTRACT_LEFS='$lefs' EXTRACT_DEF=$folder/layout.def EXTRACT_RULES=[corner_rules $corner]\
            EXTRACT_CUTS='$::cut_ohms' EXTRACT_SPEF=$folder/$corner.spef\
            $::openroad_exe -no_init -exit flow/extract.tcl > $folder/$corner.log 2>&1 &"
    }
    exec sh -c "[join $jobs \n]\nwait"
    foreach corner $::corners {
        if {![file exists $folder/$corner.spef] || [catch {exec grep -q "^extract: " $folder/$corner.log}]} {
            error "extract_routed: no parasitics at $corner, see $folder/$corner.log"
        }
    }
    if {$keep ne ""} {
        file copy -force $folder/[lindex $::corners 0].spef $keep
    }
    if {![info exists ::modes_read]} {
        read_spef $folder/[lindex $::corners 0].spef
    } else {
        foreach corner $::corners {
            foreach mode $::modes_read { read_spef -corner ${mode}_$corner $folder/$corner.spef }
        }
    }
    file delete -force $folder
}

# Rules of a corner, named short (ss) or in full (ss_100C_1v60)
proc corner_rules {corner} {
    return $::rc_rules/rules.openrcx.sky130A.[dict get $::corner_rc [lindex [split $corner _] 0]].calibre
}

# ----------------------------------------------------------------------------
# Estimates before routing
# ----------------------------------------------------------------------------

# Resistance and capacitance a unit length of a metal layer in a corner's
# rules over the nominal rules': the first width and spacing of the layer's
# resistance table and of its table over the substrate, both couplings and
# the ground capacitance counted.
proc rules_ratios {corner layer} {
    set number [string range $layer 3 end]
    set values {}
    foreach which [list [dict get $::corner_rc $corner] nom] {
        set file [open $::rc_rules/rules.openrcx.sky130A.$which.calibre]
        set lines [split [read $file] \n]
        close $file
        set r [lsearch -exact $lines "Metal $number RESOVER 0"]
        set c [lsearch -exact $lines "Metal $number OVER 0"]
        if {$r < 0 || $c < 0} { error "rules_ratios: no tables of $layer in the $which rules" }
        set res [lindex [lindex $lines $r+2] end]
        lassign [lindex $lines $c+4] spacing coupling ground
        lappend values $res [expr {2 * $coupling + $ground}]
    }
    lassign $values res cap res_nom cap_nom
    return [list [expr {$res / $res_nom}] [expr {$cap / $cap_nom}]]
}

# The flow kit's nominal layer values for estimates, as its platform script
# sets them: resistance and capacitance a unit length by metal layer.
proc platform_layer_rc {} {
    set file [open $::platform/setRC.tcl]
    set text [read $file]
    close $file
    set values {}
    foreach {line layer cap res} [regexp -all -inline -line \
            {^set_layer_rc -layer (met\d) -capacitance (\S+) -resistance (\S+)$} $text] {
        dict set values $layer [list $res $cap]
    }
    if {[dict size $values] != 5} { error "platform_layer_rc: [dict size $values] metal layers in setRC.tcl, 5 expected" }
    return $values
}

# Estimates of each scene take the flow kit's layer values scaled by its
# corner's rules, max at ss and min at ff, as sign-off's extraction reads them.
# A session without modes keeps the values for its one corner.
proc corner_wire_settings {values} {
    set scenes {}
    if {[info exists ::modes_read]} {
        foreach corner $::corners {
            foreach mode $::modes_read { lappend scenes [list ${mode}_$corner $corner] }
        }
    } else {
        lappend scenes [list "" [lindex $::corners 0]]
    }
    foreach item $scenes {
        lassign $item scene corner
        set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
        dict for {layer rc} $values {
            lassign $rc res cap
            lassign [rules_ratios $corner $layer] res_ratio cap_ratio
            set_layer_rc {*}$where -layer $layer -resistance [expr {$res * $res_ratio}] \
                -capacitance [expr {$cap * $cap_ratio}]
        }
        set_wire_rc {*}$where -signal -layers {met2 met3}
        set_wire_rc {*}$where -clock  -layers {met3 met4}
    }
}
