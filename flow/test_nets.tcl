# ============================================================================
# test_nets.tcl : buffer trees of the test controls and port buffers
# ============================================================================

source flow/setup.tcl
source flow/test_controls.tcl
read_db [stage_file 6_route.odb]
set ::clock_tree_built 1
read_sdc $sdc_func
wire_settings
route_settings

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# scan_en and test_mode are held constant in both modes, so no repair looks at
# their nets, and later repairs had left scan_en with slews of 3.8 ns at ss.
# Their case analysis is lifted here alone, so that repair_design rebuilds
# their trees against the slew and load limits.
unset_case_analysis [get_ports {scan_en test_mode}]
extract_routed

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Sign-off's extraction read the rebuilt scan_en tree up to 12% slower than
# the flow's, so the repair keeps a fifth of each slew limit in hand.
# Only the test controls' trees are repaired here. Other nets over a limit
# after routing got buffers that the legaliser moved up to 230 um away
# (runs 43 and 46), and the ECO's routed repair places its own near the wire.
global_route -start_incremental
buffer_ports -inputs -outputs
repair_test_controls "test nets"
detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

route_details 900
set markers [mend_route_markers]
puts "test nets: $markers router markers left"

extract_routed
report_check_types -max_slew -max_capacitance -violators > [stage_file reports/test_nets_electrical.rpt]

save_stage 6_test_nets
