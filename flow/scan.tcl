# ============================================================================
# scan.tcl : scan flop swap and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

proc scan_twin {master_name} {
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+|edf[a-z]+)_([0-9])$} $master_name -> kind size]} {
        set twin sky130_fd_sc_hd__s${kind}_$size
        if {[[ord::get_db] findMaster $twin] ne "NULL"} { return $twin }
    }
    return ""
}

proc scan_area {block} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} { set master [$db findMaster $twin] }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set unit [$block getDbUnitsPerMicron]
    return [expr {$area / $unit / $unit}]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# odb cannot swap masters whose pins differ, so each flop is rebuilt under its
# own name. SCD takes the D net until the chains are stitched, so the swapped
# netlist keeps its function in every mode.
proc scan_swap {block} {
    set db [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} { lappend pins [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $pins { [$scan_inst findITerm $pin] connect $net }
        [$scan_inst findITerm SCD] connect [dict get $pins D]
        [$scan_inst findITerm SCE] connect $scan_en
        incr swapped
    }
    return $swapped
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The clock port that reaches a flop, through buffers and clock gates.
proc scan_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} { set clock_pin [$driver findITerm A] }
        if {$clock_pin eq "NULL"} break
        set net [$clock_pin getNet]
    }
    return ""
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

# A synchroniser's first stage takes its D from a port or a constant, and
# must drive nothing but its second stage, so the pair is stitched as one
# link: first stage, then second stage. Synthesis may put buffers or a pair
# of inverters between the port and the stage, as on rst_core_n once it fed
# three bypass cells.
proc scan_first_stage {inst} {
    if {![string match *_sync.* [$inst getName]]} { return 0 }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match *conb* $master]} { return 1 }
        if {![string match *buf* $master] && ![string match *inv* $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Placement may buffer the wire between the two stages, so the second stage
# is looked for through buffers.
proc scan_second_stage {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "D" && [$inst findITerm SCD] ne "NULL"} { return $inst }
            if {$pin eq "A" && [string match *buf* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    return ""
}

proc scan_units {flops} {
    set second_of {}
    foreach inst $flops {
        if {![scan_first_stage $inst]} continue
        set second [scan_second_stage [[$inst findITerm Q] getNet]]
        if {$second ne ""} { dict set second_of [$inst getName] $second }
    }
    set seconds [lmap second [dict values $second_of] { $second getName }]
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {$name in $seconds} continue
        if {[dict exists $second_of $name]} {
            lappend units [list $inst [dict get $second_of $name]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# Nothing may stand between a synchroniser's two stages. The pairs are found
# on the synthesized netlist, before timing-driven placement can put
# buffers or inverters on the wire between them, and that wire is kept as it
# is from then on. Returns the stitching units.
proc scan_keep_pairs {block} {
    set units [scan_units [scan_flops $block]]
    set pairs 0
    foreach flop_unit $units {
        if {[llength $flop_unit] != 2} continue
        [[[lindex $flop_unit 0] findITerm Q] getNet] setDoNotTouch 1
        incr pairs
    }
    puts "scan: $pairs synchroniser pairs kept as one link"
    return $units
}

# Chains run in serpentine order over horizontal bands, one clock domain per
# chain, with chains shared out by flop count. The units come from
# scan_keep_pairs.
proc scan_stitch {block chains units} {
    set unit [$block getDbUnitsPerMicron]
    set band [expr {round(100.0 * $unit)}]
    set domains {}
    foreach flop_unit $units {
        set inst [lindex $flop_unit 0]
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        dict lappend domains [scan_domain $inst] [list $row $key $flop_unit]
    }

    set total 0
    dict for {domain items} $domains { incr total [llength $items] }
    set first 0
    set order [lsort [dict keys $domains]]
    set chain_ranges {}
    foreach domain $order {
        set items [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $domain]]]
        if {$domain eq [lindex $order end]} {
            set count [expr {$chains - $first}]
        } else {
            set count [expr {max(1, round(double($chains) * [llength $items] / $total))}]
        }
        set per_chain [expr {int(ceil(double([llength $items]) / $count))}]
        for {set chain 0} {$chain < $count} {incr chain} {
            set part [lrange $items [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
            scan_link $block [expr {$first + $chain}] [concat {*}[lmap item $part { lindex $item 2 }]]
        }
        dict set chain_ranges $domain [list $first [expr {$first + $count - 1}]]
        incr first $count
    }
    return $chain_ranges
}

# The nets between synchroniser stages are kept from placement's changes,
# but stitching itself has to move scan inputs on and off them.
proc scan_reconnect {iterm net} {
    set old [$iterm getNet]
    set kept {}
    foreach n [lsort -unique [list $old $net]] {
        if {$n ne "NULL" && [$n isDoNotTouch]} { $n setDoNotTouch 0; lappend kept $n }
    }
    $iterm disconnect
    $iterm connect $net
    foreach n $kept { $n setDoNotTouch 1 }
}

proc scan_link {block index flops} {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $flops {
        set scd [$inst findITerm SCD]
        scan_reconnect $scd $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # scan_out is tied low in the RTL until stitching.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied_net [$port getNet]
    foreach iterm [$tied_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        scan_drop_unloaded $driver
    }
    $port connect $previous
    odb::dbNet_destroy $tied_net
}

# Removes a constant driver left without loads, and its own constant source.
proc scan_drop_unloaded {inst} {
    set sources {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
        } elseif {[$iterm isInputSignal]} {
            lappend sources $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $sources {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { scan_drop_unloaded [$iterm getInst] }
        }
    }
}
