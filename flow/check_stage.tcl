# ============================================================================
# check_stage.tcl : constraints, macros and supplies of the placed design
# ============================================================================

source flow/setup.tcl
source flow/checks.tcl
read_db [stage_file 4_place.odb]
read_sdc $sdc_func

set block [ord::get_db_block]

check_constrained
check_macros $block
check_supplies $block {VDD VSS}
