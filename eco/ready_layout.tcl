# ============================================================================
# ready_layout.tcl : registered ready outputs on the spare cells
# ============================================================================

set corners {ss ff}
source flow/setup.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes {func shift}
wire_settings
route_settings

set block  [ord::get_db_block]
set final  $::env(ECO_OUT)
set rules  $platform/rcx_patterns.rules
set report $final/reports
file mkdir $final $report

extract_parasitics -for_timing -ext_model_file $rules
puts "start:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return [$iterm getNet]
}

proc cell_kind {inst} {
    return [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
}

proc is_repeater {inst} {
    return [regexp {^(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [cell_kind $inst]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

# Input pins on a net, antenna diodes left out
proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {[string match diode_* [cell_kind [$iterm getInst]]]} continue
        lappend result $iterm
    }
    return $result
}

# The net that an input port's repeaters hand to the logic
proc logic_net {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set pins [loads $net]
        if {[llength $pins] != 1 || ![is_repeater [[lindex $pins 0] getInst]]} break
        set net [[[lindex $pins 0] getInst] findITerm X]
        set net [$net getNet]
    }
    return $net
}

# First logic cell behind an output port's repeaters
proc logic_driver {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set pin [driver $net]
        if {$pin eq "NULL"} { error "eco: $port has no driver" }
        set inst [$pin getInst]
        if {![is_repeater $inst]} { return $inst }
        set net [pin_net $inst A]
    }
}

# Port or logic net that a net repeats
proc source_net {net} {
    while {1} {
        set pin [driver $net]
        if {$pin eq "NULL" || ![is_repeater [$pin getInst]]} { return [$net getName] }
        set net [pin_net [$pin getInst] A]
    }
}

proc location {inst} {
    return [$inst getLocation]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Handshake of the release netlist
# ----------------------------------------------------------------------------

set aw [logic_net s_axil_awvalid]
set w  [logic_net s_axil_wvalid]
set ar [logic_net s_axil_arvalid]

# The write accept is an and3b of the idle flag's complement and both valids.
set accept [logic_driver s_axil_awready]
if {[cell_kind $accept] ne "and3b_1" && ![string match and3b_* [cell_kind $accept]]} {
    error "eco: write accept [$accept getName] is [cell_kind $accept], not and3b"
}
if {[lsort [list [source_net [pin_net $accept B]] [source_net [pin_net $accept C]]]] ne \
    [lsort [list [source_net $aw] [source_net $w]]]} {
    error "eco: write accept [$accept getName] is not fed by both valids"
}
set idle_n [pin_net $accept A_N]

# Loads of the release logic, taken before the new gates join the valids
set aw_loads [loads $aw]
set ar_loads [loads $ar]

# Spares are taken nearest the accept logic, which lies by the AXI4-Lite
# pins, and the registers share the handshake registers' reset.
set handshake [instance {u_regs.ready_q$_DFF_PP0_}]
set reset     [pin_net $handshake RESET_B]
set centre    [location $accept]
puts "eco: valids [$aw getName] [$w getName] [$ar getName], idle_n [$idle_n getName], reset [$reset getName]"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Free spares by kind, nearest to the handshake registers first
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind]} continue
    if {$kind eq "tie"} continue
    dict lappend spares $kind [list [distance [location $inst] $centre] $name]
}
dict for {kind list} $spares {
    dict set spares $kind [lsort -index 0 -integer $list]
}

set used {}
proc take_spare {kind near} {
    set best {}
    foreach entry [dict get $::spares $kind] {
        set name [lindex $entry 1]
        if {[lsearch -exact $::used $name] >= 0} continue
        set d [distance [location [instance $name]] $near]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $name] }
    }
    if {$best eq ""} { error "eco: no free spare $kind" }
    lappend ::used [lindex $best 1]
    return [instance [lindex $best 1]]
}

set touched {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

# Moves a pin from its tie or old net to a new one.
# Spare cells, their tie nets and the reset tree are dont_touch, which they
# get back once the patch is made.
set held {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    release $inst
    release $net
    if {$old ne "NULL"} {
        touch $old
        release $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    return $net
}

# A spare gate with its inputs joined to nets and its output on a new net
proc gate {kind name inputs} {
    set source [driver [lindex $inputs 1]]
    set near [expr {$source eq "NULL" ? $::centre : [location [$source getInst]]}]
    set inst [take_spare $kind $near]
    set out [new_net $name]
    foreach {pin net} $inputs { join_pin $inst $pin $net }
    set output [expr {$kind eq "mux2" ? "X" : "Y"}]
    join_pin $inst $output $out
    puts "eco: [$inst getName] [cell_kind $inst] drives $name"
    return $out
}

# ----------------------------------------------------------------------------
# Ready registers
# ----------------------------------------------------------------------------

# Each register takes a spare flop on the clk_cfg leaf of the nearest
# configuration register, with the handshake registers' reset. Scan data and
# enable stay on the tie.
proc ready_register {name} {
    set flop [take_spare flop $::centre]
    set q [new_net $name]
    join_pin $flop Q $q
    join_pin $flop RESET_B $::reset
    join_pin $flop CLK [clock_leaf [location $flop]]
    puts "eco: [$flop getName] holds $name on [[pin_net $flop CLK] getName]"
    return [list $flop $q]
}

proc clock_leaf {near} {
    set best {}
    foreach net [$::block getNets] {
        if {![string match clknet_leaf_*_clk_cfg [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set d [distance [location [$iterm getInst]] $near]
            if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
        }
    }
    if {$best eq ""} { error "eco: no clk_cfg leaf" }
    return [lindex $best 1]
}

global_route -start_incremental

lassign [ready_register u_regs.write_ready_q] write_flop write_ready
lassign [ready_register u_regs.read_ready_q]  read_flop  read_ready

# Next state: offered when idle with no ready raised, write ahead of read
set idle     [gate inv   eco_ready_idle     [list A $idle_n]]
set raised_n [gate nor2  eco_ready_raised_n [list A $write_ready B $read_ready]]
set offer_n  [gate nand2 eco_ready_offer_n  [list A $idle B $raised_n]]
set write_n  [gate nand2 eco_ready_write_n  [list A $aw B $w]]
set read_n   [gate nand2 eco_ready_read_n   [list A $write_n B $ar]]

# Valids seen by the release logic only while their ready is raised
set aw_gated [gate mux2 eco_ready_awvalid [list S $write_ready A1 $aw]]
set ar_gated [gate mux2 eco_ready_arvalid [list S $read_ready A1 $ar]]
foreach iterm $aw_loads { join_pin [$iterm getInst] [[$iterm getMTerm] getName] $aw_gated }
foreach iterm $ar_loads { join_pin [$iterm getInst] [[$iterm getMTerm] getName] $ar_gated }

set write_next [gate nor2 eco_ready_write_next [list A $offer_n B $write_n]]
set read_next  [gate nor2 eco_ready_read_next  [list A $offer_n B $read_n]]
join_pin $write_flop D $write_next
join_pin $read_flop  D $read_next

# Ready outputs from the registers: the port buffers change inputs, and the
# cells that drove them are left without loads.
foreach {port net} [list s_axil_awready $write_ready s_axil_wready $write_ready s_axil_arready $read_ready] {
    set buffer [[driver [[$block findBTerm $port] getNet]] getInst]
    join_pin $buffer A $net
}
puts "eco: [llength $used] spares used: [lsort $used]"
foreach object [lsort -unique $held] { $object setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

proc reroute {} {
    foreach net $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [llength $::touched] nets rerouted"
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 -droute_time_limit 900
    extract_parasitics -for_timing -ext_model_file $::rules
}

reroute
puts "patched:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Hold at the new registers
# ----------------------------------------------------------------------------

# The valids reach the new registers through two gates, against the leaf's
# insertion. A register short of the flow's hold margin gets the nearest
# spare delay cell at its D pin.
set touched {}
set padded 0
global_route -start_incremental
foreach flop [list $write_flop $read_flop] {
    set slack [get_property [get_pins [$flop getName]/D] slack_min]
    puts [format "eco: hold at %s/D %.3f ns" [$flop getName] $slack]
    if {$slack >= $hold_margin} continue
    set delay [take_spare delay [location $flop]]
    set data  [pin_net $flop D]
    set late  [new_net [$data getName]_held]
    join_pin $delay A $data
    join_pin $delay X $late
    join_pin $flop D $late
    puts "eco: [$delay getName] [cell_kind $delay] holds [$data getName]"
    incr padded
}
foreach object [lsort -unique $held] { $object setDoNotTouch 1 }
if {$padded} {
    reroute
    puts "held:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
} else {
    global_route -end_incremental
}
puts "eco: [llength $used] spares used: [lsort $used]"
foreach flop [list $write_flop $read_flop] {
    report_checks -path_delay min -to [get_pins [$flop getName]/D] -scenes {func_ff shift_ff} -format full_clock_expanded -digits 3
    report_checks -path_delay max -to [get_pins [$flop getName]/D] -scenes {func_ss} -digits 3
}
foreach port {s_axil_awready s_axil_wready s_axil_arready} {
    report_checks -path_delay max -to [get_ports $port] -scenes {func_ss} -format full_clock_expanded -digits 3
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

puts "eco: [check_antennas -report_file $report/antenna.rpt] antenna violations"
detailed_route -check_only -output_drc $report/drc.rpt
write_db  $final/solano_lvp.odb
write_def $final/solano_lvp.def
write_verilog $final/solano_lvp.v

extract_parasitics -for_timing -ext_model_file $rules
puts "final:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.rpt
