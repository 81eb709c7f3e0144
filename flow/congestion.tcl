# ============================================================================
# congestion.tcl : global route of the placement, to judge the floorplan
# ============================================================================

source flow/setup.tcl
read_db [stage_file 4_place.odb]
read_sdc $sdc_func
wire_settings
route_settings

set reports [stage_file reports]
file mkdir $reports

# The route is only judged here, so it may end with overflow.
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/congestion_setup.rpt
