# ============================================================================
# handoff.tcl : abstract, netlist, parasitics and timing model
# ============================================================================

source flow/config.tcl
set_thread_count $threads

set folder $::env(HANDOFF_FOLDER)

# Views and routed design
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef
read_db $build/$revision/final/$design.odb

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# Session without a corner
if {![info exists ::env(HANDOFF_CORNER)]} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef

    # The strip revision's die starts one strip depth above the origin, so
    # that its north, west and east pins keep the base's coordinates. The
    # abstract writer counts the size from the origin and gives no ORIGIN, so
    # the size is set to the die here and ORIGIN and FOREIGN carry the offset.
    lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
    set offset [format "%.3f %.3f" [expr {0 - $die_lx}] [expr {0 - $die_ly}]]
    set size   [format "%.3f BY %.3f" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]
    set file [open $folder/$design.lef]
    set text [read $file]
    close $file
    set foreign [regsub -line "^  FOREIGN $design .*;$" $text "  FOREIGN $design $offset ;\n  ORIGIN $offset ;" text]
    set sized   [regsub -line {^  SIZE .* ;$} $text "  SIZE $size ;" text]
    if {$foreign != 1 || $sized != 1} { error "abstract: FOREIGN or SIZE not found once" }
    set file [open $folder/$design.lef w]
    puts -nonewline $file $text
    close $file

    write_verilog $folder/$design.v
    exit
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# One corner a session. With several loaded, the fast model takes the slow
# clock-to-output times and hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set name   ${design}_[lindex [split $corner _] 0]

# Cell and SRAM libraries
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty $views/${sram_master}_TT_1p8V_25C.lib

# The committed SDC serves as it is. Its driving cell names no library, so
# each session takes the buffer of its own corner, and a model written from a
# copy without set_driving_cell came out the same at ss and ff.
set ::clock_tree_built 1
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A short that the router left stops the extraction, and the hand-off with it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/$name.spef
read_spef $folder/$name.spef

# Slack at the corner
puts "handoff $corner:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name $name -cell_name $design $folder/$name.lib
