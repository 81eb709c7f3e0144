# ============================================================================
# eco.tcl : last repairs on the routed design, fill and final views
# ============================================================================

set corners {ss ff}
source flow/setup.tcl
read_db [stage_file 6_test_nets.odb]
set ::clock_tree_built 1
read_modes {func shift}
wire_settings
route_settings

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set reports [stage_file reports]
set final   [stage_file final]
file mkdir $reports $final

set rules $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Timing and limits on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
puts "routed:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Each round is routed and extracted again, and a round that loses is undone.
# The rounds share a time limit, since each reroutes the touched nets.
repair_routed_timing -rounds 2 -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -repair_args {-skip_pin_swap} -route_args {-droute_time_limit 900}

# ----------------------------------------------------------------------------
# Router markers and antennas
# ----------------------------------------------------------------------------

set markers [finish_route]
puts "eco: $markers router markers left"

# A route that did not close was not cured of antennas, so diodes and bridges
# go in here and the touched nets are routed again.
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 -droute_time_limit 900
    set markers [finish_route]
    puts "eco: $markers router markers left after antenna repair"
}
puts "eco: [check_antennas -report_file $reports/eco_antenna.rpt] antenna violations"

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
detailed_route -check_only -output_drc $reports/final_drc.rpt
save_stage 7_final
write_db  $final/solano_lvp.odb
write_def $final/solano_lvp.def
write_verilog $final/solano_lvp.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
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
