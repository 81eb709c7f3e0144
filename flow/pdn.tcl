# ============================================================================
# pdn.tcl : met1, met4 and met5 power grid
# ============================================================================

source flow/setup.tcl
read_db [stage_file 2_floorplan.odb]

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# met4 straps stop at the SRAM halos; met5 straps run across the whole block
# and out to the west and east edges, where the block is fed. The met5 straps
# count from the north edge, which both revisions share, so the strip keeps
# every feed point of the base above its own south edge.
# The lowest strap may belong to either net, so the count of half pitches
# from the north reference picks the net that starts.
set core_box    [$block getCoreArea]
set core_height [expr {([$core_box yMax] - [$core_box yMin]) / double($unit)}]
set met5_half   [expr {$met5_pitch / 2.0}]
set met5_offset [expr {fmod($core_height - $met5_north_offset, $met5_half)}]
set met5_steps  [expr {round(($core_height - $met5_north_offset - $met5_offset) / $met5_half)}]
set met5_first  [expr {$met5_steps % 2 ? "POWER" : "GROUND"}]

# met4 straps come in VDD and VSS pairs at a whole fraction of the SRAM
# column pitch, so that one pair stands at the centre of each column channel,
# whose rows no other strap reaches.
set column_left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set x [expr {[[$inst getBBox] xMin] / double($unit)}]
    if {[lsearch -real $column_left $x] < 0} { lappend column_left $x }
}
set column_left [lsort -real $column_left]
if {[llength $column_left] != 3} { error "SRAM columns at [llength $column_left] places, expected 3" }
set sram_width     [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($unit)}]
set column_pitch   [expr {[lindex $column_left 1] - [lindex $column_left 0]}]
set channel_centre [expr {[lindex $column_left 0] + ($column_pitch + $sram_width) / 2.0}]
set met4_track     0.92
set met4_pitch     [expr {round($column_pitch / $met4_per_column / $met4_track) * $met4_track}]
set met4_offset    [expr {fmod($channel_centre - ($met4_width + $met4_spacing) / 2.0 - [$core_box xMin] / double($unit), $met4_pitch)}]
puts [format "pdn: met4 pairs at %.2f um pitch, channel centre %.2f" $met4_pitch $channel_centre]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset \
    -spacing $met4_spacing
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
    -starts_with $met5_first -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supplies are met4 stripes along its west and east edges, which the
# met5 straps cross.
define_pdn_grid -name sram -macro -cells $sram_master -halo $sram_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The supply pins are only the met5 strap ends on the west and east edges, so
# sign-off feeds the grid where the controller does. Straps within the strip
# depth of the base's south edge get no pin, like the signal pins there, so
# both revisions have the same supply pins on their kept edges.
set met5     [[ord::get_db_tech] findLayer met5]
set die      [$block getDieArea]
set pin_long [expr {round($feed_length * $unit)}]
set pin_low  [expr {round([lindex $frozen_outline 2] * $unit)}]

foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set ends 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia] || [$box yMin] < $pin_low} continue
            foreach x [list [$die xMin] [$die xMax]] {
                if {[$box xMin] != $x && [$box xMax] != $x} continue
                set x1 [expr {$x == [$die xMin] ? $x : $x - $pin_long}]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 $x1 [$box yMin] [expr {$x1 + $pin_long}] [$box yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    $bterm setSpecial
    puts "pdn: $net_name fed at $ends met5 strap ends"
}

save_stage 3_pdn
