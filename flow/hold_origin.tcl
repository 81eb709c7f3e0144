# ============================================================================
# hold_origin.tcl : hold cells and the paths they serve, one corner
# ============================================================================

source flow/config.tcl
set_thread_count 4

set corner $::env(HOLD_CORNER)
set folder $::env(HOLD_FOLDER)
set mode   [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
file mkdir $folder

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty $views/${sram_master}_TT_1p8V_25C.lib
read_db $::env(HOLD_ODB)

# at_mean_arrival picks its register when the constraints are read, so the
# parasitics come first.
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]

# Reports in sign-off's units
set_cmd_units -time ns -capacitance fF

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

# The hold repair names the cells it adds hold*, and it also turns buffers of
# the setup repair into delay cells, which keep their names. The spare
# clusters' delay cells drive nothing and are left out.
set hold_cells [get_cells hold*]
foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*dly*" *] {
    if {[string match hold* [get_name $cell]] || [string match spare_* [get_name $cell]]} continue
    if {[llength [get_property [get_pins -of_objects $cell -filter "direction==output"] clocks]]} continue
    lappend hold_cells $cell
}

# One line a cell: name, master, the pins its output drives and the timing
# endpoints behind it.
set served {}
set out [open $folder/hold_cells.tsv w]
foreach cell $hold_cells {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    set loads [concat $loads [get_ports -quiet -of_objects [get_nets -of_objects $output] -filter "direction==output"]]
    set ends [get_fanout -from $output -endpoints_only]
    foreach pin $ends { dict set served [get_full_name $pin] $pin }
    puts $out [join [list [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] name] \
        [join [lmap pin $loads { get_full_name $pin }] " "] [join [lmap pin $ends { get_full_name $pin }] " "]] "\t"]
}
close $out
set named [llength [get_cells hold*]]
puts "hold origin: $named hold cells, [expr {[llength $hold_cells] - $named}] resized, [dict size $served] endpoints served"

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 4 > $folder/setup.rpt

set ends [dict values $served]
report_checks -path_delay min -to $ends -group_path_count [llength $ends] -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 4 > $folder/hold.rpt

# Worst hold path through each hold cell, after a line that names the cell
set file $folder/hold_cells.rpt
close [open $file w]
foreach cell $hold_cells {
    set handle [open $file a]
    puts $handle "Hold cell: [get_full_name $cell]"
    close $handle
    report_checks -path_delay min -through [get_pins -of_objects $cell -filter "direction==output"] \
        -format full_clock_expanded -fields {fanout cap slew} -digits 4 >> $file
}

report_worst_slack -min -digits 4
report_worst_slack -max -digits 4

# ----------------------------------------------------------------------------
# Hold without the hold cells
# ----------------------------------------------------------------------------

# Each hold cell's arc is given no delay, which keeps its wires and input
# load, and every endpoint left within the repair's margin is reported.
foreach cell $hold_cells {
    set_assigned_delay -cell -from [get_pins -of_objects $cell -filter "direction==input"] \
        -to [get_pins -of_objects $cell -filter "direction==output"] 0.0
}
report_checks -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 4 > $folder/hold_zeroed.rpt
puts -nonewline "without hold cells: "
report_worst_slack -min -digits 4
puts -nonewline "without hold cells: "
report_worst_slack -max -digits 4
