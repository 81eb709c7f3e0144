# ============================================================================
# eco.tcl : last repairs on the routed design, fill and final views
# ============================================================================

set corners {ss ff}
source flow/setup.tcl
source flow/scan.tcl
source flow/sync_pairs.tcl
source flow/test_controls.tcl
source flow/reset_tree.tcl
read_db [stage_file 6_test_nets.odb]
set ::clock_tree_built 1
read_modes {func shift}
wire_settings
route_settings

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Area after routing counts for neither utilization band, which global
# placement fixes, and the repairs here left the strip's last misses open as
# not worth their area (run 105).
price_area_per_period $eco_area_per_period

# Sign-off's extraction read routed nets up to 14% slower than this stage's
# (runs 37 and 47), so the repairs here hold slews to 0.64 ns, under the
# constraints' 0.75 ns by that share.
foreach mode {func shift} {
    set_mode $mode
    set_max_transition $eco_max_slew [current_design]
}

set reports [stage_file reports]
set final   [stage_file final]
file mkdir $reports $final

# Timing reads and reports take each corner's parasitics as sign-off
# extracts them (extract_routed). The repair rounds and the evening of the
# trees extract inside the layout tool, which takes one set of rules for all
# corners: they take the slow corner's, where setup and slew bind.
set rules [corner_rules ss]

# ----------------------------------------------------------------------------
# Timing and limits on extracted wires
# ----------------------------------------------------------------------------

extract_routed
puts "routed:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Clock trees on extracted wires
# ----------------------------------------------------------------------------

# Routed wires spread the trees again (clk_core 0.71 ns in run 42 against
# 0.19 ns at the tree stage), so each tree is evened out on them first.
source flow/clock_balance.tcl
source flow/tree_report.tcl
report_trees $reports/tree_routed.rpt
# Sign-off holds clock pins to 150 ps at tt, about 0.25 ns at ss on routed
# trees, and a gated table branch of the base reached 171 ps at tt (run 107):
# the routed trees are evened out with a slew aim at ss as well.
even_routed_clock_trees $clock_skew $eco_clock_slew $rules 900
extract_routed
puts "evened:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Evening moves the insertions (clk_cfg 0.39 ns later than clk_core at ss in
# release 1.0 after routing). Until the new nets are routed they count as
# ideal wires, which a cell beside the port makes close to true.
global_route -start_incremental

# A clock net of one load whose routed wire breaks the repair's slew limit
# gets a repeater halfway along it. The strip's clkbuf_0_clk_cfg drove
# clkbuf_1_0_0_clk_cfg over a wire that sign-off read at 0.81 ns (run 82).
# With one load the whole branch behind it moves alike, so no skew comes of
# it, and the two clocks are balanced again below.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set mended 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    if {![string match clkbuf_* [[$load getInst] getName]]} continue
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $eco_max_slew} continue
    set from [$driver getBBox]
    set to [[$load getInst] getBBox]
    set x [expr {([$from xMin] + [$to xMin]) / 2.0 / $units}]
    set y [expr {([$from yMin] + [$to yMin]) / 2.0 / $units}]
    lassign [clear_of_macros $block $x $y 3.0] x y
    insert_buffer -buffer_cell $clock_root -net [$net getName] -location [list $x $y] \
        -buffer_name clock_mend_ -net_name clock_mend_
    incr mended
}
puts "eco clock nets: $mended long wires of one load mended with a repeater"

# A clock net whose register clock pins stand over the slew aim at ss gets the
# next larger clock buffer as its driver. Where the driver is already the
# largest, the registers nearer to the farthest register than to the driver
# get a second driver at their centre, and some registers stay on the first.
# Split buffers hung on a small leaf driver load it further, and a split of a
# split puts buffers in series, late against the clock's mean.
proc split_slow_clock_nets {block units apply limit} {
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || [llength $loads] == 0} continue
        set registers {}
        set worst 0.0
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] ne "CLK" || ![string match *__*df* [[[$iterm getInst] getMaster] getName]]} continue
            lappend registers $iterm
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
        }
        if {$worst <= $limit} continue
        if {!$apply} { incr split; continue }
        set master [[[$driver getInst] getMaster] getName]
        set size [lsearch -exact $::clock_buffers $master]
        if {$size >= 0 && $size < [llength $::clock_buffers] - 1} {
            replace_cell [get_cells [[$driver getInst] getName]] [lindex $::clock_buffers [expr {$size + 1}]]
            incr split
            continue
        }
        lassign [[[$driver getInst] getBBox] xMin] dx
        set dy [[[$driver getInst] getBBox] yMin]
        set ranked [lsort -real -index 0 [lmap iterm $registers {
            set box [[$iterm getInst] getBBox]
            list [expr {abs([$box xMin] - $dx) + abs([$box yMin] - $dy)}] $iterm
        }]]
        set last [[[lindex $ranked end 1] getInst] getBBox]
        set far {}
        foreach item $ranked {
            set box [[[lindex $item 1] getInst] getBBox]
            set apart [expr {abs([$box xMin] - [$last xMin]) + abs([$box yMin] - [$last yMin])}]
            if {$apart < [lindex $item 0]} { lappend far $item }
        }
        if {![llength $far] || [llength $far] == [llength $registers]} continue
        set x 0.0
        set y 0.0
        foreach item $far {
            set box [[[lindex $item 1] getInst] getBBox]
            set x [expr {$x + [$box xMin]}]
            set y [expr {$y + [$box yMin]}]
        }
        set x [expr {$x / [llength $far] / $units}]
        set y [expr {$y / [llength $far] / $units}]
        lassign [clear_of_macros $block $x $y 3.0] x y
        set pins [lmap item $far { set iterm [lindex $item 1]; get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }]
        insert_buffer -buffer_cell $::clock_root -load_pins $pins -location [list $x $y] \
            -buffer_name clock_split_ -net_name clock_split_
        incr split
    }
    return $split
}
set split [split_slow_clock_nets $block $units 1 $eco_clock_slew]
puts "eco clock nets: $split nets over the slew aim given a larger or second driver"

set added [balance_clocks eco $clock_balance $balance_cells {}]

# Port budgets count from the mean arrival, and routing moved the registers
# behind the strip's west inputs 0.8 ns ahead of it (u_writer.line_words_q
# at -0.43 ns of setup from s_axis_tvalid, run 105), so they are brought to
# the mean again on the routed wires.
align_port_registers $port_tolerance $port_cells {}

# ----------------------------------------------------------------------------
# Constant nets
# ----------------------------------------------------------------------------

# The placer's repair buffered the tie-low net of s_axil_bresp[0] and
# s_axil_rresp[0] as one 670 um wire. The flow's timer gives a constant net
# no slew, so no later repair saw it, but sign-off read 0.77 ns against the
# limit of 0.75. Buffers fed by a tie cell, other than port buffers, are taken
# out, and each load gets a tie cell of its own beside it.
set tie_buffers {}
set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects \
    [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__conb_*" *] -filter "direction == output"]]
while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![string match sky130_fd_sc_hd__buf_* [get_property $cell ref_name]]} continue
        if {[string match spare_* [get_name $cell]]} continue
        set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[llength [get_ports -quiet -of_objects $out]]} continue
        lappend tie_buffers [get_name $cell]
        lappend next $out
    }
    set nets $next
}
puts "eco ties: [llength $tie_buffers] buffers on tie nets removed"
if {[llength $tie_buffers]} {
    remove_buffers {*}$tie_buffers
}
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/HI

share_sync_leaves [placed_sync_pairs]
detailed_placement
check_placement -verbose
global_route -end_incremental
route_details 900
extract_routed
puts [format "eco balance: %d delay cells, clk_core - clk_cfg %.3f ns late and %.3f ns early after routing" $added \
          {*}[clock_gaps]]

# The pass above works on estimated wires. Where register clock pins still
# stand over a lower aim once routed, their nets get a larger or second driver
# and are routed again, up to three times: on run 111's routed base a split
# leaf's far loads still read 0.265 ns at ss and 161 ps at tt in sign-off.
for {set pass 0} {$pass < 3 && [split_slow_clock_nets $block $units 0 $eco_clock_split_slew] > 0} {incr pass} {
    global_route -start_incremental
    puts "eco clock nets: [split_slow_clock_nets $block $units 1 $eco_clock_split_slew] routed nets over the slew aim given a larger or second driver"
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    route_details 900
    extract_routed
    puts "eco clock nets: [split_slow_clock_nets $block $units 0 $eco_clock_split_slew] routed nets over the slew aim after"
}

report_trees $reports/tree_final.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Kept reset nets whose routed wires come within a fifth of the repair's
# slew limit are left to it. Global route's estimate read the configuration
# reset's inverted trunk within the limit, where sign-off read 0.99 ns at a
# level-1 buffer's input (run 82), and sign-off read a leaf input 0.77 ns
# that this stage's extraction held under the limit of 0.64 ns (run 83).
# The net from the core reset's mux to the trunk counts too: sign-off read
# 0.91 ns at the base's first trunk repeater, 270 um away (run 107).
set released 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch]} continue
    set kept_reset [string match reset_tree_* [$net getName]]
    foreach iterm [$net getITerms] {
        if {[string match reset_tree_* [[$iterm getInst] getName]]} { set kept_reset 1 }
    }
    if {!$kept_reset} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match reset_tree_* [[$iterm getInst] getName]]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= 0.8 * $eco_max_slew} continue
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 0 }
    }
    incr released
}
puts "eco: $released kept reset nets over the slew limit left to repair"

# Each round is routed and extracted again, and a round that loses is undone.
# The rounds share a time limit, since each reroutes the touched nets. Slew
# repair keeps a fifth of each limit in hand, since sign-off's extraction read
# a scan input's buffered net 13% slower than this one (0.766 ns at ss). Rounds are added while a
# miss is closing: in the strip two rounds left five pins over the slew limit
# on a chain of new repeaters. Setup aims above zero by the gap between this
# extraction and sign-off's (0.10 ns less slack in run 27).
repair_routed_design $setup_margin $eco_hold_margin $rules 900

# ----------------------------------------------------------------------------
# Router markers and antennas
# ----------------------------------------------------------------------------

set markers [mend_route_markers]
puts "eco: $markers router markers left"

# A route that did not close was not cured of antennas, so diodes and bridges
# go in here and the touched nets are routed again.
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    route_details 900
    set markers [mend_route_markers]
    puts "eco: $markers router markers left after antenna repair"
}
puts "eco: [check_antennas -report_file $reports/eco_antenna.rpt] antenna violations"

extract_routed
set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco limits: $violators pins over the slew or capacitance limit after the rounds"

# The rounds stop while limits are still closing (run 45: 34, 14, then 5
# pins), and antenna diodes add load after them (run 47), so a second set of
# rounds takes what is left.
if {$violators > 0} {
    repair_routed_design $setup_margin $eco_hold_margin $rules 900
    extract_routed
    set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco limits: $violators pins over the slew or capacitance limit after the second rounds"
    puts "eco: [mend_route_markers] router markers left after the second rounds"
}

# ----------------------------------------------------------------------------
# Closing round on each corner's own parasitics
# ----------------------------------------------------------------------------

# The rounds above read the layout tool's extraction with the slow corner's
# rules at every corner, which on run 100's layouts read setup up to 0.196 ns
# better and 0.139 ns worse than sign-off, and hold at ff up to 0.062 ns
# better (runs/correlation_85.rst). Where the corners' own parasitics, which
# read within 0.016 ns of sign-off, leave an end under the closing targets,
# the layout is repaired once more on them and the touched nets are routed.
# It comes before the test controls' repair, which rebuilds their trees
# after every other route: a closing round after it left a scan_en net of
# the strip at 0.88 ns of slew, which no timing here sees under case
# analysis (run 106).
extract_routed
set closing_setup_now [worst_slack -max]
set closing_hold_now  [worst_slack -min]
puts [format "eco closing: setup %.3f ns, hold %.3f ns on the corners' parasitics" $closing_setup_now $closing_hold_now]
if {$closing_setup_now < $closing_setup || $closing_hold_now < $closing_hold} {
    global_route -start_incremental
    repair_on_read_parasitics $closing_setup $closing_hold
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    route_details 900
    puts "eco closing: [mend_route_markers] router markers left"
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    route_details 900
    puts "eco closing: [mend_route_markers] router markers left after antenna repair"
    puts "eco closing: [check_antennas -report_file $reports/eco_antenna_closing.rpt] antenna violations"
    extract_routed
    puts [format "eco closing: setup %.3f ns, hold %.3f ns after the round" \
        [worst_slack -max] [worst_slack -min]]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# The rounds reroute the test controls' trees too, which no repair here sees
# under case analysis: a scan_en net of the base came out 1,431 um long for a
# 550 um span and read 1.04 ns of slew in sign-off (run 69). Their trees are
# repaired again with the case analysis lifted, then set back.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
extract_routed
global_route -start_incremental
repair_test_controls "eco test nets"
detailed_placement
check_placement -verbose
global_route -end_incremental
route_details 900
puts "eco: [mend_route_markers] router markers left after the test controls"

# The repair reads the new buffers' nets on estimates, and a scan_en net of
# the base came out at 0.87 ns of slew once routed (run 110). Where a pin
# stands over the constraints' 0.75 ns on the routed parasitics, the trees
# are repaired and routed once more.
proc test_control_slew_misses {limit} {
    foreach mode {func shift} { set_mode $mode; set_max_transition $limit [current_design] }
    set over [sta::max_slew_violation_count]
    foreach mode {func shift} { set_mode $mode; set_max_transition $::eco_max_slew [current_design] }
    set_mode func
    return $over
}
extract_routed
set over [test_control_slew_misses 0.75]
puts "eco: $over pins over 0.75 ns of slew with the test controls free"
if {$over > 0} {
    global_route -start_incremental
    repair_test_controls "eco test nets again"
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    route_details 900
    puts "eco: [mend_route_markers] router markers left after the test controls again"
    extract_routed
    puts "eco: [test_control_slew_misses 0.75] pins over 0.75 ns of slew with the test controls free, after"
}
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {scan_en test_mode}]
}
set_mode func

# The later rounds and the test controls' repair route nets again, and
# sign-off found a net of the strip at its met3 antenna limit (ratio 400,
# run 72) where the check above read none. The margin is applied once more
# on the finished route.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
route_details 900
puts "eco: [mend_route_markers] router markers left after the last antenna repair"
puts "eco: [check_antennas -report_file $reports/eco_antenna_last.rpt] antenna violations at the end"

# The last antenna repair hangs diodes on nets of the test controls too, and
# on run 113's base one scan_en net read 1.01 ns of slew in sign-off after
# it (load_slew23838/A). The test controls are read once more with their
# case analysis lifted, and where a pin stands over 0.75 ns their trees are
# repaired and routed again, and the antenna check repeated.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
extract_routed
set over [test_control_slew_misses 0.75]
puts "eco: $over pins over 0.75 ns of slew with the test controls free, after the antenna repair"
if {$over > 0} {
    global_route -start_incremental
    repair_test_controls "eco test nets after the antenna repair"
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    route_details 900
    puts "eco: [mend_route_markers] router markers left after the test controls, last"
    extract_routed
    puts "eco: [test_control_slew_misses 0.75] pins over 0.75 ns of slew with the test controls free, last"
    puts "eco: [check_antennas -report_file $reports/eco_antenna_final.rpt] antenna violations after the test controls, last"
}
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {scan_en test_mode}]
}
set_mode func

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# The one-site gaps kept beside conb_1 take fill_1, which has no npc, so the
# padding is dropped to let the check accept them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The views are written before the last extraction, which drops the router's
# patches from the database.
check_routes $reports/final_drc.rpt
save_stage 7_final
write_db  $final/solano_lvp.odb
write_def $final/solano_lvp.def
write_verilog $final/solano_lvp.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_routed
puts "final:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
report_checks -path_delay max -scenes {func_ss shift_ss} -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
