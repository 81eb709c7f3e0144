# ============================================================================
# sync_pairs.tcl : synchroniser stages side by side on one clock leaf
# ============================================================================

# Pairs are the two-flop units of scan_units: first stage, second stage.
proc sync_pairs {units} {
    set pairs {}
    foreach unit $units {
        if {[llength $unit] == 2} { lappend pairs $unit }
    }
    return $pairs
}

proc pair_distance {pair} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [lmap inst $pair {$inst getBBox}] first second
    set dx [expr {abs(([$first xMin] + [$first xMax]) - ([$second xMin] + [$second xMax])) / 2.0}]
    set dy [expr {abs(([$first yMin] + [$first yMax]) - ([$second yMin] + [$second yMax])) / 2.0}]
    return [expr {($dx + $dy) / $units}]
}

# The second stage goes beside the first, in its row, before legalisation.
# Placed by timing they stood up to 600 um apart, and the wire between them
# takes time from metastability resolution.
proc place_sync_pairs {pairs} {
    foreach pair $pairs {
        lassign $pair first second
        lassign [$first getLocation] x y
        set width [[$first getMaster] getWidth]
        $second setLocation [expr {$x + $width}] $y
        $second setPlacementStatus PLACED
    }
    puts "sync pairs: [llength $pairs] second stages moved beside their first"
}

# Once legal, the pairs are fixed, so that later legalisation keeps them.
proc fix_sync_pairs {pairs limit} {
    set worst 0.0
    foreach pair $pairs {
        set distance [pair_distance $pair]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $limit} {
            puts [format "sync pairs: %s and %s %.1f um apart" [[lindex $pair 0] getName] [[lindex $pair 1] getName] $distance]
        }
        foreach inst $pair { $inst setPlacementStatus FIRM }
    }
    puts [format "sync pairs: %d fixed, worst %.1f um apart (limit %.1f)" [llength $pairs] $worst $limit]
}

# Pairs are found again by name in later stages.
proc placed_sync_pairs {} {
    set block [ord::get_db_block]
    set pairs {}
    foreach inst [$block getInsts] {
        if {![string match *_sync.first_q* [$inst getName]]} continue
        set second [scan_second_stage [[$inst findITerm Q] getNet]]
        if {$second eq ""} { error "sync pairs: [$inst getName] has no second stage" }
        lappend pairs [list $inst $second]
    }
    return $pairs
}

# After the tree is built, a second stage on another leaf than its first
# moves to the first's leaf, so that no skew stands between them.
proc share_sync_leaves {pairs} {
    set moved 0
    foreach pair $pairs {
        lassign $pair first second
        set leaf [[$first findITerm CLK] getNet]
        set clock [$second findITerm CLK]
        if {[$clock getNet] ne $leaf} {
            $clock disconnect
            $clock connect $leaf
            incr moved
        }
    }
    puts "sync pairs: $moved second stages moved to their first stage's clock leaf"
}
