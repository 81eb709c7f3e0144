# ============================================================================
# flow_checks_bad.tcl : placed design with planted faults for the stage checks
# ============================================================================

# Each planted fault must stop its check. The script prints one line for
# each check that caught its fault and fails if any check let one pass.

source flow/setup.tcl
source flow/checks.tcl
read_db [stage_file 4_place.odb]
set block [ord::get_db_block]

# A clock alone leaves most endpoints unconstrained.
create_clock -name clk_core -period 11.764 [get_ports clk_core]
set missed {}
if {[catch {check_constrained}]} { puts "caught: unconstrained endpoints" } else { lappend missed constrained }

# A constraint that names nothing must show in the log.
read_sdc tests/cases/unmatched.sdc

# One cell loses its power pins.
set inst [lindex [$block getInsts] 0]
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm disconnect }
}
if {[catch {check_supplies $block {VDD VSS}}]} { puts "caught: unconnected supply" } else { lappend missed supplies }

# One SRAM moves to the die's corner.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    $inst setPlacementStatus PLACED
    $inst setLocation 0 0
    $inst setPlacementStatus FIRM
    break
}
if {[catch {check_macros $block}]} { puts "caught: illegal macro" } else { lappend missed macros }

if {[llength $missed]} { error "planted faults not caught: $missed" }
puts "check: every planted fault was caught"
