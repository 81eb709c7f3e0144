# ============================================================================
# image.tcl : layout picture from a DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(FLOW_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(IMAGE_DEF)

# Display controls need the full window, so supply wires and taps, which hide
# the cells at this scale, are dropped from this session's copy instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { odb::dbInst_destroy $inst }
}

save_image -width 1600 $::env(IMAGE_PNG)

if {[info exists ::env(IMAGE_SMALL_PNG)]} {
    save_image -width 640 $::env(IMAGE_SMALL_PNG)
}
