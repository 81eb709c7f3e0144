# ============================================================================
# extract.tcl : parasitics of a routed layout at one corner, in a session of
#               the open timer's own, as sign-off extracts them
# ============================================================================

# The layout tool's own extraction read the kit's rules with loads up to 12%
# apart from this one's on the same layout (run 102), so the flow's stages
# hand the routed layout here as DEF. Environment:
#   EXTRACT_LEFS   technology, cell and SRAM LEFs, in that order
#   EXTRACT_DEF    the layout
#   EXTRACT_RULES  the kit's extraction rules of the corner
#   EXTRACT_CUTS   resistance of a cut in ohms by layer, as a Tcl dict
#   EXTRACT_SPEF   the parasitics written

foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)
set tech [ord::get_db_tech]
dict for {layer ohms} $::env(EXTRACT_CUTS) { [$tech findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_RULES)] written to $::env(EXTRACT_SPEF)"
