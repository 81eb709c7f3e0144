# ============================================================================
# change_image.tcl : routed layout around the ready change
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(FLOW_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

gui::set_display_controls Nets/Power visible false
gui::set_display_controls Nets/Ground visible false
gui::set_display_controls Instances/Physical/Welltap visible false
gui::set_display_controls Layers/li1 visible false
gui::set_display_controls Misc/Instances/Blockages visible false
gui::set_display_controls Misc/Instances/Names visible false
foreach {layer color} {
    met1  "#3a6ea540"
    met2  "#2e8b7a40"
    met3  "#4a7fd040"
    met4  "#3aa89040"
    met5  "#8c8cc840"
} {
    gui::set_display_controls Layers/$layer color $color
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

# Nets made by the change and the cells on them. Highlight group 3 draws in
# magenta, group 1 in yellow.
set nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match eco_ready_* $name] || [string match u_regs.*_ready_q $name]} { lappend nets $net }
}
if {![llength $nets]} { error "no net of the change in $::env(IMAGE_DEF)" }

set cells {}
foreach net $nets {
    gui::highlight_net [$net getName] 3
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
}
foreach inst $cells { gui::highlight_inst [$inst getName] 1 }

# Picture of the cells' box with a margin
set xs {}
set ys {}
foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
set x1 [expr {[tcl::mathfunc::min {*}$xs] - 15}]
set x2 [expr {[tcl::mathfunc::max {*}$xs] + 15}]
set y1 [expr {[tcl::mathfunc::min {*}$ys] - 15}]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set y2 [expr {min([tcl::mathfunc::max {*}$ys] + 15, $die_top + 1)}]
set top [expr {$y2 + 10}]

set title [$block getName]
if {[info exists ::env(REVISION)]} { append title " $::env(REVISION)" }
append title [format ", ready change: %d nets, %d cells" [llength $nets] [llength $cells]]
add_label -position [list [expr {$x1 + 2}] [expr {$y2 + 5}]] -anchor "left center" -color white -size 14 $title
puts [format "Change pictured: %d nets, %d cells, %.1f x %.1f um" [llength $nets] [llength $cells] \
          [expr {$x2 - $x1}] [expr {$top - $y1}]]

save_image -area [list $x1 $y1 $x2 $top] -width 1400 $::env(IMAGE_PNG)
