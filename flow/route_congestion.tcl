# ============================================================================
# route_congestion.tcl : the route stage's first global route, kept as reports
# ============================================================================

# The route stage rewrites its congestion report at the end of its
# incremental route, so its first global route is run again here on the tree
# stage's database, with the stage's modes and settings. Nothing is saved but
# the reports.
set corners {ss ff}
source flow/setup.tcl
set_thread_count 4
read_db [stage_file 5_cts.odb]
set ::clock_tree_built 1
read_modes {func shift}
wire_settings
route_settings

set folder $::env(CONGESTION_FOLDER)
file mkdir $folder

global_route -allow_congestion -congestion_report_file $folder/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Capacity and use of each layer in every gcell
# ----------------------------------------------------------------------------

set grid [[ord::get_db_block] getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set out [open $folder/gcells.txt w]
puts $out "units [[ord::get_db_block] getDbUnitsPerMicron]"
puts $out "x $xs"
puts $out "y $ys"
foreach name {met1 met2 met3 met4} {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set column 0} {$column < [llength $xs]} {incr column} {
        for {set row 0} {$row < [llength $ys]} {incr row} {
            puts $out "$name $column $row [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]"
        }
    }
}
close $out
puts "route congestion: [llength $xs] x [llength $ys] gcells written"
