# ============================================================================
# place.tcl : timing-driven placement and scan stitching
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/reset_tree.tcl
source flow/sync_pairs.tcl
source flow/revision_ties.tcl
read_db [stage_file 3_pdn.odb]
read_sdc $sdc_func
wire_settings

set block [ord::get_db_block]

# conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Synchroniser pairs are taken before placement changes the netlist.
set scan_units [scan_keep_pairs $block]

# The reset nets' first drivers other than buffers and inverters are taken
# before global placement's repair replaces the buffers.
set resets {}
foreach name [reset_nets $block $reset_tree_least] {
    lappend resets [first_driver [$block findNet $name]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

place_global $place_density $place_seed $place_options

set pairs [sync_pairs $scan_units]
place_sync_pairs $pairs
place_reset_muxes $block $pairs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chain_ranges [scan_stitch $block $scan_chains $scan_units]
dict for {domain range} $chain_ranges { puts "scan: $domain chains [join $range { to }]" }

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters join after the chains are stitched, so they are on no chain, and
# before the utilization is taken, so it counts them.
source [stage_file spare_plan.tcl]
set spares [add_spare_clusters $block $spare_mix $spare_clusters]
global_connect
puts "spares: [llength $spares] cells in [llength $spare_clusters] clusters"

place_revision_ties $block $revision_ties

# Utilization is defined after global placement, before the repairs below.
write_def [stage_file 4_global.def]

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

# Left to repair, the core reset's 4,241 loads became a chain of 35 buffers.
# The buffers and inverters that global placement's repair put below each
# reset driver are taken out again, and the reset gets a tree grouped by
# place, fed from its driver by a trunk of planned repeaters instead.
# The synchronous clears leave the trees' leaves for a net of their own,
# left to repair below one buffer, which the tree then takes as a leaf load.
set number 0
foreach driver [lsort -unique $resets] {
    lassign $driver inst pin
    lassign [flatten_reset $block reset_tree_$number $inst $pin] root inverted
    foreach name [list reset_tree_$number reset_tree_${number}_invert] net [list $root $inverted] {
        if {$net eq ""} continue
        puts "reset tree $name: [split_reset_data $block $name $net $inst] synchronous clears left to repair"
        set top [build_reset_tree $block $name $net $reset_tree_levels]
        build_reset_trunk $block $name $net $top
    }
    incr number
}
global_connect

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

# Density caps steer global placement only. Taps stand under them, which the
# legaliser's check refuses, so they go before legalisation.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
hold_spares $spares
fix_sync_pairs $pairs $sync_pair_limit
regroup_reset_leaves $block $reset_tree_levels
mend_trunk_wires $block
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports [stage_file reports]
file mkdir $reports

report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $reports/place_ends.rpt
report_late_registers $reports/place_failing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

save_stage 4_place
write_verilog [stage_file 4_place.v]
