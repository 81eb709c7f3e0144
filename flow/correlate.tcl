# ============================================================================
# correlate.tcl : worst ends of one corner on a routed layout, for comparing
#                 the flow's timing with sign-off's
# ============================================================================

# Environment:
#   CORR_CORNER  ss (setup is reported) or ff (hold is reported)
#   CORR_OUT     report of the worst paths, one per end and path group
#   CORR_COUNT   paths per group (default 20)
# and either, for the flow's reading, as the ECO stage times the layout:
#   CORR_DB      the ECO stage's database, timed with both corners loaded,
#                its parasitics extracted by the flow's own procedure, or the
#                corner's read from CORR_SPEF if that is given
# or, for sign-off's reading, in a timer session of one corner:
#   CORR_SIGNOFF_DB    sign-off's database of the layout
#   CORR_SPEF          sign-off's parasitics of the corner
# Only the func mode is read: the worst ends of both revisions are its.

set corr_corner $::env(CORR_CORNER)
set count 20
if {[info exists ::env(CORR_COUNT)]} { set count $::env(CORR_COUNT) }
set delay [expr {$corr_corner eq "ff" ? "min" : "max"}]

if {[info exists ::env(CORR_SIGNOFF_DB)]} {
    source flow/config.tcl
    set corner_libs {
        ss sky130_fd_sc_hd__ss_100C_1v60.lib
        ff sky130_fd_sc_hd__ff_n40C_1v95.lib
    }
    read_liberty $cell_libs/[dict get $corner_libs $corr_corner]
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
    read_db $::env(CORR_SIGNOFF_DB)
    read_spef $::env(CORR_SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set source "sign-off's parasitics $::env(CORR_SPEF)"
} else {
    set corners {ss ff}
    source flow/setup.tcl
    read_db $::env(CORR_DB)
    set ::clock_tree_built 1
    read_modes {func}
    wire_settings
    extract_routed
    set source "the flow's extraction"
    if {[info exists ::env(CORR_SPEF)]} {
        read_spef -corner func_$corr_corner $::env(CORR_SPEF)
        set source "the flow's session on $::env(CORR_SPEF)"
    }
}

puts "correlate: corner $corr_corner, $source"
report_worst_slack -$delay -digits 4
report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin} -digits 4 > $::env(CORR_OUT)
