# ============================================================================
# reset_report.tcl : worst recovery and removal path of each reset
# ============================================================================

source flow/config.tcl
source tools/layout.tcl
set_thread_count $threads

set corner $::env(RESET_CORNER)
set delay  [dict get {ss_100C_1v60 max ff_n40C_1v95 min} $corner]

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty $views/${sram_master}_TT_1p8V_25C.lib
read_db $::env(RESET_ODB)

set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
source flow/parasitics.tcl
set corners [list $corner]
extract_routed

# Asynchronous set and reset pins of every register
set async_pins [get_pins -hierarchical -filter "name == RESET_B || name == SET_B"]
if {![llength $async_pins]} { error "reset report: no RESET_B or SET_B pin" }

foreach {reset sync} {rst_core_n u_core_reset_sync rst_cfg_n u_cfg_reset_sync} {
    set start [get_pins -hierarchical $sync.second_q*/CLK]
    if {[llength $start] != 1} { error "reset report: no clock pin of $sync's second stage" }
    set paths [find_timing_paths -path_delay $delay -from $start -to $async_pins -group_path_count 1 \
                   -endpoint_path_count 1]
    if {![llength $paths]} { error "reset report: no $delay path from $sync" }
    set path [lindex $paths 0]
    set cells 0
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} { incr cells }
    }
    set points [get_property $path points]
    set begin [get_property [lindex $points 0] arrival]
    set end   [get_property [lindex $points end] arrival]
    puts [format "reset %s %s %s: slack %.3f ns, %d cells, %.3f ns from the synchroniser's clock pin to %s" \
        $reset $corner [dict get {max recovery min removal} $delay] [get_property $path slack] $cells \
        [expr {$end - $begin}] [get_full_name [get_property $path endpoint]]]
}
