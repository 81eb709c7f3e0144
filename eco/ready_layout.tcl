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
if {![string match and3b_* [cell_kind $accept]]} {
    error "eco: write accept [$accept getName] is [cell_kind $accept], not and3b"
}
if {[lsort [list [source_net [pin_net $accept B]] [source_net [pin_net $accept C]]]] ne \
    [lsort [list [source_net $aw] [source_net $w]]]} {
    error "eco: write accept [$accept getName] is not fed by both valids"
}

# The idle flag's complement
set idle_n [pin_net $accept A_N]

# Loads of the release logic, taken before the new gates join the valids
set w_loads  [loads $w]
set ar_loads [loads $ar]

# The registers share the handshake registers' reset.
set handshake [instance {u_regs.ready_q$_DFF_PP0_}]
set reset     [pin_net $handshake RESET_B]
set centre    [location $accept]
puts "eco: valids [$aw getName] [$w getName] [$ar getName], reset [$reset getName]"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters by distance from the accept logic, which lies by the AXI4-Lite pins
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_tie_0$} [$inst getName] -> cluster]} continue
    lappend clusters [list [distance [location $inst] $centre] $cluster]
}
set clusters [lmap entry [lsort -index 0 -integer $clusters] { lindex $entry 1 }]
set near [lindex $clusters 0]
set next [lindex $clusters 1]
puts "eco: clusters $near and $next"

set used {}
proc take_spare {kind cluster} {
    foreach index {0 1} {
        set name spare_${cluster}_${kind}_$index
        if {[lsearch -exact $::used $name] >= 0} continue
        if {[$::block findInst $name] eq "NULL"} continue
        lappend ::used $name
        return [instance $name]
    }
    error "eco: no free spare $kind in cluster $cluster"
}

set touched {}
set all_touched {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
    if {[lsearch -exact $::all_touched $net] < 0} { lappend ::all_touched $net }
}

# Spare cells, their tie nets and the reset tree are dont_touch, which they
# get back once the patch is made.
set held {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

# Moves a pin from its tie or old net to a new one.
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

# A spare gate of a cluster with its inputs joined to nets (pins not named
# stay on the low tie) and its output on a new net
proc gate {kind cluster name inputs} {
    set inst [take_spare $kind $cluster]
    set out [new_net $name]
    foreach {pin net} $inputs {
        join_pin $inst $pin $net
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { join_pin $inst [[$iterm getMTerm] getName] $out }
    }
    puts "eco: [$inst getName] [cell_kind $inst] drives $name"
    return $out
}

# ----------------------------------------------------------------------------
# Ready registers
# ----------------------------------------------------------------------------

# Each register takes a spare flop of the nearest cluster on the clk_cfg leaf
# of the nearest configuration register, with the handshake registers' reset.
# Its scan multiplexer is the last gate of the next-state logic: Q takes SCD,
# which stays on the low tie, while SCE is high, else D.
proc ready_register {name cluster} {
    set flop [take_spare flop $cluster]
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

# Ready outputs from the registers: each port buffer changes input, and the
# repeater that fed it from the accept logic is left without loads.
proc freed_repeater {port} {
    set inst [[driver [[$::block findBTerm $port] getNet]] getInst]
    set pin [driver [pin_net $inst A]]
    if {$pin eq "NULL" || [llength [loads [$pin getNet]]] != 1 || ![is_repeater [$pin getInst]]} { return {} }
    return [list [$pin getInst]]
}

global_route -start_incremental

lassign [ready_register u_regs.write_ready_q $near] write_flop write_ready
lassign [ready_register u_regs.read_ready_q  $near] read_flop  read_ready

set freed {}
foreach {port net} [list s_axil_awready $write_ready s_axil_wready $write_ready s_axil_arready $read_ready] {
    set freed [concat $freed [freed_repeater $port]]
    set buffer [[driver [[$block findBTerm $port] getNet]] getInst]
    join_pin $buffer A $net
}

# The idle flag's own driver, a nand4_1, cannot drive the wire to the spares
# (1.02 ns of slew at ss in run 52), nor can arvalid's input buffer, a buf_1,
# drive it to two gates there (0.76 ns in run 55), and making the flag again
# from the registers' outputs would take more cells than the nearest cluster
# holds (runs 53 and 54). The freed repeater nearest each driver, a plain
# buffer before a delay buffer, takes the net to the spares.
proc repeat_freed {net name} {
    set source [location [[driver $net] getInst]]
    set candidates {}
    foreach inst $::freed {
        set slow [string match *dly* [cell_kind $inst]]
        lappend candidates [list $slow [distance [location $inst] $source] $inst]
    }
    if {![llength $candidates]} { error "eco: no repeater freed by the change is left for [$net getName]" }
    set repeater [lindex [lsort -index 0 -integer [lsort -index 1 -integer $candidates]] 0 2]
    set ::freed [lsearch -all -inline -not -exact $::freed $repeater]
    set far    [new_net $name]
    set unused [pin_net $repeater X]
    join_pin $repeater A $net
    join_pin $repeater X $far
    set ::touched     [lsearch -all -inline -not -exact $::touched $unused]
    set ::all_touched [lsearch -all -inline -not -exact $::all_touched $unused]
    odb::dbNet_destroy $unused
    puts "eco: [$repeater getName] [cell_kind $repeater] freed, repeats [$net getName]"
    return $far
}
set idle_far [repeat_freed $idle_n eco_ready_idle_n]
set ar_far   [repeat_freed $ar eco_ready_arvalid_far]

# Next state in the nearest cluster: offer when idle with no ready raised;
# each register's scan multiplexer takes the low tie at SCD when its valids
# are missing, else the offer at D.
set raised_n [gate nor2  $near eco_ready_raised_n [list A $write_ready B $read_ready]]
set raised   [gate inv   $near eco_ready_raised   [list A $raised_n]]
set offer    [gate nor2  $near eco_ready_offer    [list A $idle_far B $raised]]
set write_n  [gate nand2 $near eco_ready_write_n  [list A $aw B $w]]
set read_n   [gate nand2 $near eco_ready_read_n   [list A $write_n B $ar_far]]

# Valids seen by the release logic only while their ready is raised. The
# release logic reads the write valids only as a pair, so wvalid alone is
# gated.
set w_gated  [gate mux2  $near eco_ready_wvalid    [list S $write_ready A1 $w]]
set ar_block [gate aoi21 $near eco_ready_arvalid_n [list A1 $ar_far A2 $read_ready]]
set ar_gated [gate inv   $near eco_ready_arvalid   [list A $ar_block]]
foreach iterm $w_loads  { join_pin [$iterm getInst] [[$iterm getMTerm] getName] $w_gated }
foreach iterm $ar_loads { join_pin [$iterm getInst] [[$iterm getMTerm] getName] $ar_gated }

# write_ready <= offer & write valid; read_ready <= offer & ~write valid &
# arvalid
join_pin $write_flop D   $offer
join_pin $write_flop SCE $write_n
join_pin $read_flop  D   $offer
join_pin $read_flop  SCE $read_n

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
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 -droute_time_limit 900 -bridge_antennas
    extract_parasitics -for_timing -ext_model_file $::rules
}

reroute
puts "patched:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Hold at the new registers
# ----------------------------------------------------------------------------

# The valids reach the new registers through one or two gates, against the
# leaf's insertion. A register input short of the flow's hold margin gets the
# nearest cluster's delay cell or buffer in front of it.
set touched {}
set padded 0
global_route -start_incremental
foreach flop [list $write_flop $read_flop] {
    foreach pin {D SCE} {
        set slack [get_property [get_pins [$flop getName]/$pin] slack_min]
        puts [format "eco: hold at %s/%s %.3f ns" [$flop getName] $pin $slack]
        if {$slack >= $hold_margin} continue
        set delay {}
        foreach {kind cluster} [list delay $near buf $near delay $next] {
            if {![catch {take_spare $kind $cluster} delay]} break
            set delay {}
        }
        if {$delay eq ""} { error "eco: no spare delay cell or buffer left for $pin" }
        set data [pin_net $flop $pin]
        set late [new_net [$data getName]_held]
        join_pin $delay A $data
        join_pin $delay X $late
        join_pin $flop $pin $late
        puts "eco: [$delay getName] [cell_kind $delay] holds [$data getName]"
        incr padded
    }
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
    foreach pin {D SCE} {
        report_checks -path_delay min -to [get_pins [$flop getName]/$pin] -scenes {func_ff} -format full_clock_expanded -digits 3
        report_checks -path_delay max -to [get_pins [$flop getName]/$pin] -scenes {func_ss} -digits 3
    }
}

# Slew on the touched nets, against the flow's own repair limit
set worst {0 none}
foreach net $::all_touched {
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        if {[catch {get_property $pin slew_max} slew]} { error "eco: no slew at [get_full_name $pin]: $slew" }
        if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
    }
}
puts [format "eco: worst slew on the touched nets %.3f ns at %s (flow limit %.2f)" {*}$worst $eco_max_slew]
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
