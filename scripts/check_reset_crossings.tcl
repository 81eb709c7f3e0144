# ============================================================================
# check_reset_crossings.tcl : reset reach and reset-domain crossings
# ============================================================================

# Run by the static timer (sta -no_init -exit). Inputs come from the
# environment: RESET_CHECK_NETLIST, RESET_CHECK_LIBS (cell Liberty first),
# RESET_CHECK_SDC and optionally RESET_CHECK_TOP.

proc fail_run {message} {
    puts "FAIL  $message"
    puts "RESET CROSSINGS FAIL"
    exit 1
}

foreach name {RESET_CHECK_NETLIST RESET_CHECK_LIBS RESET_CHECK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
}
set top [expr {[info exists ::env(RESET_CHECK_TOP)] ? $::env(RESET_CHECK_TOP) : "solano_lvp"}]

set clocks      {clk_core clk_cfg}
set reset_ports {rst_core_n rst_cfg_n}

# The first flop of each synchroniser is the one register the raw port may reach
set first_stage {u_*_reset_sync.first_q*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(RESET_CHECK_LIBS) {
    if {![file readable $lib] || [catch {read_liberty $lib}]} {
        fail_run "cannot read Liberty $lib"
    }
}

set netlist $::env(RESET_CHECK_NETLIST)
if {![file readable $netlist] || [catch {read_verilog $netlist} message]} {
    fail_run "cannot read netlist $netlist"
}
if {[catch {link_design $top} message]} {
    fail_run "cannot link $top: $message"
}
if {[catch {read_sdc $::env(RESET_CHECK_SDC)} message]} {
    fail_run "cannot read constraints $::env(RESET_CHECK_SDC): $message"
}

# ----------------------------------------------------------------------------
# Checked pins by cell
# ----------------------------------------------------------------------------

# A pin with a setup or recovery check is an input of a register, clock gate
# or SRAM. Its related clock pin gives the capturing clock.
proc cell_checks {ref} {
    global checks_of
    if {[info exists checks_of($ref)]} {
        return $checks_of($ref)
    }
    set checks {}
    foreach lib_cell [get_lib_cells -quiet */$ref] {
        foreach arc_set [concat {*}[get_timing_edges -of_objects $lib_cell]] {
            set role [$arc_set role]
            if {![regexp {setup|recovery} $role] || [regexp {hold|removal} $role]} {
                continue
            }
            set async [regexp {recovery} $role]
            dict set checks [[$arc_set to] bus_name] [list [[$arc_set from] bus_name] $async]
        }
        break
    }
    set checks_of($ref) $checks
    return $checks
}

proc pin_clocks {pin} {
    return [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
}

# checked(pin) holds {instance clocks async}
array set checked {}
array set registers_of {}
set async_registers {}

foreach instance [get_cells *] {
    set checks [cell_checks [get_property $instance ref_name]]
    if {[dict size $checks] == 0} {
        continue
    }
    set name [get_full_name $instance]
    array unset pins_by_port
    foreach pin [get_pins -of_objects $instance] {
        set pins_by_port([get_property $pin lib_pin_name]) $pin
    }
    set live_async 0
    dict for {port check} $checks {
        lassign $check clock_port async
        if {![info exists pins_by_port($port)] || ![info exists pins_by_port($clock_port)]} {
            continue
        }
        set pin $pins_by_port($port)
        set domain [pin_clocks $pins_by_port($clock_port)]
        set checked([get_full_name $pin]) [list $name $domain $async]
        if {!$async} {
            foreach clock $domain {
                set registers_of($clock,$name) 1
            }
        } elseif {[sta::pin_sim_logic_value $pin] eq "X"} {
            set live_async 1
            set async_domain $domain
        }
    }
    if {$live_async} {
        lappend async_registers [list $instance $name $async_domain]
    }
}

foreach clock $clocks {
    set count [llength [array names registers_of "$clock,*"]]
    puts [format "%-10s %6d registers, clock gates and SRAMs" $clock $count]
    if {$count == 0} {
        fail_run "no registers of $clock found"
    }
}
puts [format "%-10s %6d registers with a live asynchronous set or clear" async [llength $async_registers]]

# ----------------------------------------------------------------------------
# Reach of the raw reset ports
# ----------------------------------------------------------------------------

# Case analysis holds test_mode and scan_en at 0, so the fanout follows only
# the arcs that constants leave enabled.
set reach_count 0
foreach port $reset_ports {
    set port_object [get_ports -quiet $port]
    if {$port_object eq ""} {
        fail_run "no port $port in $top"
    }
    set reached {}
    foreach pin [get_fanout -from $port_object -flat -trace_arcs enabled] {
        set pin_name [get_full_name $pin]
        if {![info exists checked($pin_name)]} {
            continue
        }
        set instance [lindex $checked($pin_name) 0]
        if {![string match $first_stage $instance]} {
            lappend reached $pin_name
        }
    }
    foreach pin_name [lsort $reached] {
        puts "FAIL  reach     $port -> $pin_name"
    }
    incr reach_count [llength $reached]
}

# ----------------------------------------------------------------------------
# Asynchronously reset registers that drive the other clock
# ----------------------------------------------------------------------------

set crossing_count 0
foreach entry $async_registers {
    lassign $entry instance name domain
    set outputs [get_pins -of_objects $instance -filter "direction==output"]
    set targets {}
    foreach pin [get_fanout -from $outputs -flat -trace_arcs enabled] {
        set pin_name [get_full_name $pin]
        if {![info exists checked($pin_name)]} {
            continue
        }
        lassign $checked($pin_name) target target_domain
        foreach clock $target_domain {
            if {$clock in $clocks && $clock ni $domain} {
                lappend targets $pin_name
                break
            }
        }
    }
    if {[llength $targets] > 0} {
        set targets [lsort $targets]
        puts [format "FAIL  crossing  %s (%s) -> %d inputs of the other clock, first %s" \
            $name [join $domain ,] [llength $targets] [lindex $targets 0]]
        incr crossing_count
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "reset reach violations:    $reach_count"
puts "reset crossing violations: $crossing_count"
if {$reach_count + $crossing_count > 0} {
    puts "RESET CROSSINGS FAIL"
    exit 1
}
puts "RESET CROSSINGS PASS"
exit 0
