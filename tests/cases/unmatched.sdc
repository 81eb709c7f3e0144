# ============================================================================
# unmatched.sdc : a constraint that names no object, for the stage checks
# ============================================================================

set_false_path -from [get_ports no_such_port]
