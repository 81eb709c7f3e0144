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
# and out to the west and east edges, where the block is fed.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] \
    -extend_to_boundary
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
# sign-off feeds the grid where the controller does.
set met5     [[ord::get_db_tech] findLayer met5]
set die      [$block getDieArea]
set pin_long [expr {round($feed_length * $unit)}]

foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set ends 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia]} continue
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
