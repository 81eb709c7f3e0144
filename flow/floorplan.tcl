# ============================================================================
# floorplan.tcl : outline, SRAM stack, pins, taps and scan swap
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set sram_width  683.1
set sram_height 416.54
set sram_area   [expr {8 * $sram_width * $sram_height}]

# Taps take about 1.6 percent of the free area, so 42 percent of cells and
# taps leaves the cells 40.4 percent of it, counted as placed.
set cell_area  [scan_area $block]
set free_area  [expr {$cell_area * $placement_growth / 0.404}]
set core_area  [expr {$free_area + $sram_area}]

# The die is 1.5 times as wide as it is tall.
set rows [expr {int(round(sqrt($core_area / 1.5) / $row_height))}]
while {1} {
    set core_height [expr {$rows * $row_height}]
    set die_height  [expr {$core_height + 2 * $margin_y}]
    set die_width   [expr {round(1.5 * $die_height / $site_width) * $site_width}]
    set core_width  [expr {floor(($die_width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
    if {$core_width * $core_height >= $core_area} break
    incr rows
}

# The strip revision loses one eighth of the base's free area along the south
# edge. Its depth is a whole number of row pairs, so rails and tracks stay put.
set base_free   [expr {$core_width * $core_height - $sram_area}]
set strip_depth [expr {ceil($base_free / 8.0 / $core_width / (2 * $row_height)) * 2 * $row_height}]

# A frozen outline replaces the derived one.
if {[llength $frozen_outline]} {
    lassign $frozen_outline die_width die_height strip_depth
    set core_height [expr {$die_height - 2 * $margin_y}]
    set core_width  [expr {floor(($die_width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
}

set die_low [expr {$revision eq "strip" ? $strip_depth : 0.0}]
set core_lx $margin_x
set core_ly [expr {$die_low + $margin_y}]
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

puts [format "outline: scan netlist %.0f um2, free %.0f um2, core %.2f x %.2f, die %.2f x %.2f, strip depth %.2f" \
          $cell_area $free_area $core_width $core_height $die_width $die_height $strip_depth]

initialize_floorplan -site unithd \
    -die_area  [list 0 $die_low $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM stack
# ----------------------------------------------------------------------------

# The stack is fixed from the north edge and is the same in both revisions,
# but for the strip's shift onto the router's grid below.
# A top edge 0.8 um above a multiple of 6.9 um lets the router reach the
# read data pins.
# The lower rows round up to the grid, so the channels never exceed their
# sizes and the south margin never falls short of its own.
proc top_on_grid {y} { return [expr {6.9 * round(($y - 0.8) / 6.9) + 0.8}] }
proc top_on_grid_above {y} { return [expr {6.9 * ceil(($y - 0.8) / 6.9 - 1e-9) + 0.8}] }

set stack_height [expr {3 * $sram_height + $north_margin + $channel_north + $channel_south}]
set spare_height [expr {$core_height - $stack_height - $strip_depth - $south_margin_least}]
if {$spare_height > 0} {
    set channel_south [expr {$channel_south + $channel_south_share * $spare_height}]
    set channel_north [expr {$channel_north + (1.0 - $channel_south_share) * $spare_height}]
}

set north_top  [top_on_grid [expr {$margin_y + $core_height - $north_margin}]]
set middle_top [top_on_grid_above [expr {$north_top - $sram_height - $channel_north}]]
set south_top  [top_on_grid_above [expr {$middle_top - $sram_height - $channel_south}]]

# West and east pins centre on the base's middle row in both revisions.
set hub_centre [expr {$middle_top - $sram_height / 2.0}]

# The router's grid starts at the die's south edge, which the strip raises
# by D. The strip's rows move down by less than one grid step so that each
# top edge keeps its place on that grid.
set grid_shift [expr {fmod($north_top - 0.8 - $die_low, 6.9)}]
if {$grid_shift > 6.9 - 1e-6 || !$align_strip_rows} { set grid_shift 0.0 }
foreach name {north_top middle_top south_top} {
    set $name [expr {round(([set $name] - $grid_shift) * 200) / 200.0}]
}

set row_y [dict create \
    south  [expr {$south_top - $sram_height}] \
    middle [expr {$middle_top - $sram_height}] \
    north  [expr {$north_top - $sram_height}]]

# The west strip holds only the line writer, so it may be narrower than the
# east strip, which holds lvp_regs and the output registers. Without a set
# width the two are equal.
set array_width [expr {3 * $sram_width + 2 * $column_channel}]
if {$west_strip_width eq ""} {
    set west_strip [expr {floor(($core_width - $array_width) / 2 / $site_width) * $site_width}]
} else {
    set west_strip [expr {round($west_strip_width / $site_width) * $site_width}]
}
set column_x {}
for {set column 0} {$column < 3} {incr column} {
    lappend column_x [expr {$core_lx + $west_strip + $column * ($sram_width + $column_channel)}]
}

# Banks go round the hub in the order the beams sweep them. Read data faces
# CH1 for the south row and the middle west bank, CH2 for the others, and the
# centre column is mirrored so that like control edges face each other.
set slots {
    0 south 0 R0
    1 south 1 MY
    2 south 2 R0
    3 middle 2 R0
    4 north 2 MX
    5 north 1 R180
    6 north 0 MX
    7 middle 0 MX
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} { error "SRAM [$inst getName] has no bank index" }
    dict set macros $bank $inst
}
if {[dict size $macros] != 8} { error "found [dict size $macros] SRAMs, expected 8" }

foreach {bank row column orient} $slots {
    set inst [dict get $macros $bank]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [lindex $column_x $column] [dict get $row_y $row]]
    $inst setPlacementStatus FIRM
}

set south_margin [expr {[dict get $row_y south] - $core_ly}]
set south_least  [expr {$south_margin_least + ($revision eq "strip" ? 0.0 : $strip_depth)}]
puts [format "stack: north row top %.2f, middle row top %.2f, south row top %.2f, CH2 %.2f, CH1 %.2f, south margin %.2f, moved down %.2f" \
          $north_top $middle_top $south_top [expr {$north_top - $sram_height - $middle_top}] \
          [expr {$middle_top - $sram_height - $south_top}] $south_margin $grid_shift]
if {$south_margin < $south_least - 0.01} { error "south margin $south_margin um is under $south_least um" }

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The placer fills the column channels between SRAMs, and global routing then
# overflows at their mouths. Soft blockages keep them for the side pins' wires.
foreach row {south north} {
    set y1 [dict get $row_y $row]
    set y2 [expr {$y1 + $sram_height}]
    for {set column 0} {$column < 2} {incr column} {
        set x1 [expr {[lindex $column_x $column] + $sram_width}]
        set x2 [expr {$x1 + $column_channel}]
        create_blockage -region [list $x1 $y1 $x2 $y2] -soft
    }
}

# Where the column channels meet CH1 and CH2 the same holds: a soft blockage
# as wide as the mouth keeps the crossing for wires.
set channel_boxes [list \
    [list [expr {[dict get $row_y south] + $sram_height}] [dict get $row_y middle]] \
    [list [expr {[dict get $row_y middle] + $sram_height}] [dict get $row_y north]]]
if {$mouth_width > 0} {
    foreach box $channel_boxes {
        lassign $box y1 y2
        for {set column 0} {$column < 2} {incr column} {
            set centre [expr {[lindex $column_x $column] + $sram_width + $column_channel / 2.0}]
            create_blockage -region [list [expr {$centre - $mouth_width / 2.0}] $y1 \
                [expr {$centre + $mouth_width / 2.0}] $y2] -soft
        }
    }
}

# East of the hub, CH1 and CH2 carry the read data of the east banks, whose
# read pins face them, and every wire between the hub and the east strip. A
# density cap there keeps tracks for those wires.
if {$east_channel_density ne ""} {
    foreach box $channel_boxes {
        lassign $box y1 y2
        create_blockage -region [list [lindex $column_x 2] $y1 $core_ux $y2] -max_density $east_channel_density
    }
}

# The strip's south margin is left with the write bus of the south row, whose
# write pins face it, once D is taken away. A soft blockage keeps it for wires.
if {$revision eq "strip" && $strip_south_keepout} {
    create_blockage -region [list $core_lx $core_ly $core_ux [dict get $row_y south]] -soft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {![llength $found]} { error "no port matches $pattern" }
        lappend names {*}$found
    }
    return $names
}

proc bit_order {names} {
    lsort -command {apply {{a b} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
        regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
        if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
        return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
    }}} $names
}

# Pins are spread evenly about a given point of their edge.
proc place_edge {names edge layer centre pitch} {
    set count [llength $names]
    set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $start] }
            east  { set location [list $::die_width $start] }
            north { set location [list $start $::die_height] }
            south { set location [list $start $::die_low] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}

set east_strip_lx [expr {[lindex $column_x 2] + $sram_width}]
set east_centre   [expr {($east_strip_lx + $core_ux) / 2.0}]
set hub_x         [expr {[lindex $column_x 1] + $sram_width / 2.0}]

set west_pins [bit_order [ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tready}]]

# East pins are grouped by beam: strobe, phase, code, then beam detect.
set east_pins {}
for {set beam 0} {$beam < 4} {incr beam} {
    lappend east_pins "ldi_strobe\[$beam\]"
    for {set bit 0} {$bit < 5} {incr bit} { lappend east_pins "ldi_phase\[[expr {5 * $beam + $bit}]\]" }
    for {set bit 0} {$bit < 8} {incr bit} { lappend east_pins "ldi_code\[[expr {8 * $beam + $bit}]\]" }
    lappend east_pins "beam_detect\[$beam\]"
}
if {[llength $east_pins] != [llength [ports {ldi_* beam_detect*}]]} { error "east pin list misses a port" }

set north_pins [concat {clk_core clk_cfg rst_core_n rst_cfg_n irq} \
    [bit_order [ports {s_axil_aw* s_axil_w* s_axil_b*}]] \
    [bit_order [ports {s_axil_ar* s_axil_r*}]]]
set south_pins [concat {scan_en test_mode} [bit_order [ports {scan_in* scan_out*}]]]

place_edge $west_pins  west  met3 $hub_centre  $side_pin_pitch
place_edge $east_pins  east  met3 $hub_centre  $side_pin_pitch
place_edge $north_pins north met2 $east_centre $north_pin_pitch
place_edge $south_pins south met2 $hub_x       $south_pin_pitch

set placed [llength [concat $west_pins $east_pins $north_pins $south_pins]]
if {$placed != [llength [$block getBTerms]]} { error "$placed pins placed of [llength [$block getBTerms]] ports" }

# ----------------------------------------------------------------------------
# Taps and scan
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x [lindex $sram_halo 0] -halo_width_y [lindex $sram_halo 1]

set swapped [scan_swap $block]
puts "scan: $swapped flops swapped"

save_stage 2_floorplan
