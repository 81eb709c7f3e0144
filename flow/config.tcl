# ============================================================================
# config.tcl : flow settings of solano_lvp by stage
# ============================================================================

set design      solano_lvp
set revision    $::env(REVISION)
set build       $::env(FLOW_BUILD)
set views       $::env(FLOW_VIEWS)
set sdc_func    constraints/solano_lvp_func.sdc
set sdc_files   {func constraints/solano_lvp_func.sdc shift constraints/solano_lvp_shift.sdc}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set platform    $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set threads     8

# ----------------------------------------------------------------------------
# Cells and layers
# ----------------------------------------------------------------------------

set tap_cell      sky130_fd_sc_hd__tapvpwrvgnd_1
set signal_layers met1-met4

# The SRAMs block met1 to met4 over their whole area, so clock trunks run
# round them in the channels. With met2 among the clock layers the global
# route kept them near the lengths the tree builder planned.
set clock_layers  met2-met4
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_width     0.46
set row_height     2.72
set margin_x       5.52
set margin_y       5.44

# Placed cell area (taps left out) over the scan netlist's: the placer's
# repair adds slew, load and fanout buffers that the outline must hold. Run 31
# placed 737,590 um2 of cells from a scan netlist of 640,151 um2.
set placement_growth 1.152

# Die width, die height and strip depth in um once the outline is frozen with
# the RTL; empty while the outline follows the netlist.
set frozen_outline {2496.88 1664.64 92.48}

# Stack from the north edge. The plan's channel sizes are least values, and
# height beyond the stack and the strip revision's margin goes into CH1 and
# CH2 by the share below, so the south margin keeps only D plus 33 um.
set north_margin        33.0
set channel_north       60.0
set channel_south       75.0
set south_margin_least  33.0
set channel_south_share 0.5

# Column channels take width from the side strips, the west strip most,
# since it holds only the line writer. The mouths where they meet CH1 and
# CH2 carry a soft blockage of this width.
set column_channel   50.6
set west_strip_width 110.4
set mouth_width      101.2

# The strip's rows move onto its own router grid (0 keeps the base's places,
# for comparison only).
set align_strip_rows 1

# Cells crowd CH1 and CH2 east of the hub, where the east banks' read pins
# face and every wire between the hub and the east strip passes, and in the
# strip also its 34 um south margin, which carries the south row's write bus.
# Both revisions cap the density of the first at 40%, and the strip keeps the
# second free of cells.
set east_channel_density 40
set strip_south_keepout  1

set sram_halo      {2.76 2.72}
set tap_distance   14
set side_pin_pitch 2.72
set north_pin_pitch 0.92
set south_pin_pitch 2.76

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width   0.48
set met4_width   1.60
set met4_spacing 3.00
set met5_width   3.20
set met5_pitch   27.20
set feed_length  4.0

# met4 strap pairs per SRAM column pitch (733.7 um), on the met4 tracks. The
# design is short of routing tracks, not of supply: at the former 27.14 um
# pitch the drop was 0.21% and the largest via-stack current 0.044 mA. At
# 104.88 um the rails
# and stacks carry 3.9 times that, 0.17 mA against 0.29 mA for one via1 cut,
# and the rail drop, which grows with the square of the pitch, about 1 mV.
set met4_per_column 7

# Core top edge to the highest VSS strap; both revisions share it.
set met5_north_offset 16.32

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.60

# Timing-driven global placement repairs the netlist twice, at an overflow
# of 0.3 and 0.18. On the 85 MHz netlist the first pass, on rough places,
# took the strip to 49.23% utilization after global placement with every
# seed tried (1, 2 and 3), over its band, and to 51.43% after repair. Kept
# to the second pass, the strip's seed 2 placed at 48.64% and 50.35%, with
# +1.046 ns against +0.913 ns of setup slack at placement.
set place_options {-keep_resize_below_overflow 0.2}
# Seeds are compared at global route on each new netlist. On the netlist of
# the second plan review, seed 1 left 1,766 tracks over 115% and no gcell
# edge short of tracks, where seeds 2, 3 and 5 peaked at 400 to 540% at the
# south-east bank's read pins. With the density cap east of the hub, seed 1
# left the base no gcell edge short of tracks and seed 2 left 1,233; in the
# strip seed 2 left 135 and seed 1 left 4,064. On the netlist of release
# 1.3 the base's seed 1 left 2,562 gcell edges short of tracks in the south
# row's column channels and 43.06% utilization, over its band; seeds 2, 3
# and 4 left 2,441, 0 and 0 edges short, seed 3 at 42.67% and -0.53 ns,
# seed 4 at 42.95% and -0.09 ns at global route. On the 85 MHz netlist,
# with both of global placement's repair passes, seed 1 left 42 edges short
# at 43.08%, over its band, and seed 4 left 372 at 42.97%. Kept to the
# second pass, both left none (42.36% and 42.35%), and seed 4 stays.
# On the netlist of the clock-crossing changes the strip's seed 2 placed at
# 49.06%, over its band, and seed 1 at 48.67% with one gcell edge short of
# tracks at global route (run 98). On the netlist of the pulse-code lookup
# and counts reset changes (run 105) the base's seeds 1 to 5 left 0, 211, 0,
# 585 and 0 edges short, seed 5 at 42.18% and +0.244 ns; the strip's seeds 1
# to 8 left 1,240 to 4,182, all but seed 8, which left 247 at 48.61%. With
# the lookup on one-hot halves (run 107) the base's seed 5 left none at
# 42.01%, and the strip's seeds 1 to 6 left 0, 2, 381, 2, 2 and 173, seed 1
# at 48.77%.
set place_seed    [dict get {base 5 strip 1} $revision]

# Centre-to-centre distance (um) within which a synchroniser's two stages
# stand: two abutted scan flops of the kit are about 20 um apart.
set sync_pair_limit 30.0
set scan_chains   16

# Tie cells of the ID register's metal revision
set revision_ties {u_regs.u_revision.g_bit*.u_tie}

# Reset trees: loads per buffer, span of a group (half perimeter, um), cell
# and whether later repair must leave the level alone, leaf level first. Left
# to repair, the upper levels' long wires became chains of 36 to 40 buffers
# (release 1.1), so every level is kept and the top level's buffers are fed
# by a trunk: a binary tree of nodes, each at the centre of the buffers it
# feeds, with a repeater at most every 300 um of wire. Wires round the SRAMs
# run longer than planned: with 400 um steps, buf_8 nodes and level-2 groups
# of 700 um the first layout read up to 0.83 ns of slew on a node and 1.09 ns
# on a level-2 net at ss.
set reset_tree_least  64
set reset_tree_levels {
    {16  200 sky130_fd_sc_hd__buf_8  1}
    {4   350 sky130_fd_sc_hd__buf_16 1}
    {4   500 sky130_fd_sc_hd__buf_16 1}
}
set reset_trunk {300 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root    sky130_fd_sc_hd__clkbuf_16
set clock_skew    0.15
# Leaves are sized by the tree builder's slew aim (163 ps at ss). Leaves of
# up to 64 sinks took clk_core from 13 levels to 8 to 11 and its insertion
# from 5.5 to 4.2 ns, but left 9,336 clock pins over the 150 ps slew limit
# at tt in sign-off (run 46), and every cap on leaves that kept the limit
# gave 5.5 to 5.9 ns again (runs/trees_release_1_1.rst).
set clock_tree_options {}

# Planned trees (flow/clock_plan.tcl): a trunk from each pin to the centre
# slot, quarters of alike leaf count down to 4^levels taps, and leaves of at
# most clock_plan_leaf_count sinks within clock_plan_leaf_span um (half
# perimeter), with repeaters at most clock_plan_step um apart. A clock gate
# is its registers' leaf driver, so gates are resized and their registers
# kept as close as a leaf's. Empty levels leave the whole tree to the tree
# builder, which the release keeps: the planned trees reached 4.9 ns of
# mean insertion in the base with clk_cfg spread by 1 ns, against 3.9 and
# 0.2 ns (runs 89 to 94), and none came near it at global route (run 98,
# Planned upper levels of the clocks).
set clock_plan_levels     {}
set clock_plan_fanout     4
set clock_plan_step       2200
set clock_plan_cell       sky130_fd_sc_hd__clkbuf_16
set clock_plan_leaf_count 20
set clock_plan_leaf_span  100
set clock_plan_leaf_cell  sky130_fd_sc_hd__clkbuf_8
set clock_plan_gate       sky130_fd_sc_hd__sdlclkp_4
set clock_plan_gate_spans {200 150}

# Leaves by unit (clock_plan_leaves_by_unit 1): each unit's sinks, an SRAM
# with its bank, halved into leaves as above, with groups of fewer than
# clock_plan_leaf_least sinks left to the tree builder, which then builds the
# levels above the leaf buffers. Its depth followed the leaves' placement
# (3.9 to 7.0 ns at the tree stage), and no setting beat its whole tree at
# global route (run 98).
set clock_plan_leaves_by_unit 0
set clock_plan_unit_depth     3
set clock_plan_leaf_least     6
set clock_plan_leaf_cells {
    12 sky130_fd_sc_hd__clkbuf_8
    1  sky130_fd_sc_hd__clkbuf_4
}

# Sizes that the balance may give each kind of planned cell, fastest first,
# and how far past the latest leaf driver it may aim (ns). Leaves and gates
# stop at sizes that keep their registers' clock slew.
set clock_plan_tolerance 0.02
set clock_plan_ladders {
    node {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
    leaf {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
    gate {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2}
}

# Clock gates whose registers spread wider than this (half perimeter, um)
# get copies among them. Most table words spread 500 to 800 um.
set gate_span       450
set gate_group_span 350

# Clock nets keep the default rule: wide, spaced trunks took tracks that the
# channels need.
set clock_ndr     none
set clock_balance 0.05
set balance_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_4
}
set hold_margin   0.10

# The routed repair rounds keep this setup slack in hand by their own
# extraction, which reads the worst ends up to 0.196 ns better than sign-off
# (specification, section 8.1). Repair on sign-off's own reading of coupling
# padded 2,624 ends for hold at global route and left -7 ns of setup (run 99).
set setup_margin  0.40

# Registers behind the west and east ports are held within this of the
# mean clock arrival, from which their budgets count.
set port_tolerance 0.05
set port_cells {
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2
}

# Hold is repaired once on global-route parasitics and once more for misses
# after routing. Each end under the margin gets one delay cell whose fast
# delay covers its need, where setup slack pays for the cell's slow delay
# with hold_guard to spare; a second pass may add one more. Cells are
# {cell fast slow}, with the kit's delays at 5 fF and the corners' input
# slews (0.05 and 0.15 ns), shortest first. The pad put at u_writer.line_words_q's
# D pin for the short path from u_regs.line_pixels cost the s_axis_tuser path
# all but 0.14 ns after routing in release 1.1, hence the guard.
set hold_guard  0.5
set hold_passes 2
set hold_cells {
    {sky130_fd_sc_hd__buf_1          0.069 0.213}
    {sky130_fd_sc_hd__clkdlybuf4s15_1 0.129 0.385}
    {sky130_fd_sc_hd__clkdlybuf4s25_1 0.175 0.522}
    {sky130_fd_sc_hd__clkdlybuf4s50_1 0.328 0.854}
    {sky130_fd_sc_hd__dlygate4sd3_1  0.388 1.105}
}

# The routed repair pads only ends that miss this hold slack, which covers
# the 0.062 ns by which its extraction reads hold at ff better than sign-off
# (specification, section 8.1). At a margin far higher it padded 537 ends in
# release 1.0 that met hold already.
set eco_hold_margin 0.12
set eco_max_slew    0.64

# Clock pin slew that the routed trees aim at, at ss: sign-off's 150 ps at tt
# read 171 ps where the ECO's own extraction gave 0.281 ns at ss (run 107),
# so 0.22 ns keeps about 120 ps at tt.
set eco_clock_slew  0.22

# Routed clock nets are split again where a register pin stands over this at
# ss: the split leaf of run 112's base read 152.6 ps at tt in sign-off for
# under 0.22 ns here, so tt and ss do not scale alike on it.
set eco_clock_split_slew 0.20

# The ECO stage's closing round repairs on each corner's own parasitics, which
# read within 0.016 ns of sign-off on run 100's layouts, until setup has the
# specification's aim in hand and hold the sign-off bar with a little to
# spare.
set closing_setup 0.27
set closing_hold  0.02

# Area that the ECO stage's repairs may spend for one percent of the period
set eco_area_per_period 10

# ----------------------------------------------------------------------------
# Extraction of routed wires
# ----------------------------------------------------------------------------

# Each corner is extracted with the kit's rules for it, max RC at ss, min at
# ff and nominal at tt, and the contacts and vias with the kit's resistance a
# cut in ohms, as sign-off extracts them (extract_routed in flow/setup.tcl).
# nominal takes the flow kit's one set of rules for every corner instead.
set routed_extraction corners
set rc_rules  $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rc {ss max tt nom ff min}
set cut_ohms  {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
# The route stage's global-route estimates scale each corner's layer values
# by its rules (corner_wire_settings in flow/parasitics.tcl).
set estimate_corners 1
set openroad_exe [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing keeps back for detailed
# routing. Only the router reads these: the placer would inflate cells by them.
set route_adjustments {met1 0.2 met2 0.2 met3 0.2 met4 0.2}
set antenna_diode     sky130_fd_sc_hd__diode_2
set antenna_margin    30
set filler_cells      {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*}

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------

# A trial run names a file of settings that replace those above.
if {[info exists ::env(FLOW_TRIAL)]} { source $::env(FLOW_TRIAL) }
