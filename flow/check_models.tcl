# ============================================================================
# check_models.tcl : port slack of the block or of its timing model
# ============================================================================

source flow/config.tcl
set_thread_count 4

set side    $::env(MODEL_CHECK_SIDE)
set corner  $::env(MODEL_CHECK_CORNER)
set mode    $::env(MODEL_CHECK_MODE)
set handoff $::env(MODEL_CHECK_HANDOFF)
set folder  $::env(MODEL_CHECK_FOLDER)
set name    [lindex [split $corner _] 0]
set report  $folder/${side}_${name}_$mode.rpt

# Port groups. The specification budgets the scan ports in shift mode only.
set groups [dict get {
    func {
        west_inputs   {from {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}}
        north_inputs  {from {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                             s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}}
        beam_detect   {from {beam_detect[*]}}
        resets        {from {rst_core_n rst_cfg_n}}
        west_output   {to {s_axis_tready}}
        east_outputs  {to {ldi_strobe[*] ldi_phase[*] ldi_code[*]}}
        north_outputs {to {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                           s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}}
        irq           {to {irq}}
    }
    shift {
        scan_inputs  {from {scan_in[*]}}
        scan_outputs {to {scan_out[*]}}
    }
} $mode]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst path of a group, with its credit for clock reconvergence
proc worst_path {direction ports delay} {
    set worst {}
    foreach path [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [expr {abs([sta::time_sta_ui [$path crpr]])}] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# Rising arrival, early and late
proc arrivals {pins} {
    set early {}
    set late {}
    foreach pin $pins {
        lappend early [get_property $pin arrival_min_rise]
        lappend late  [get_property $pin arrival_max_rise]
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

proc write_report {file groups references} {
    set out [open $file w]
    puts $out "corner $::corner mode $::mode side $::side"
    foreach {clock pin} $references {
        set loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction==input"]
        puts $out [format "reference %s %s early %.6f late %.6f port %.6f %.6f" $clock [get_full_name $pin] \
            {*}[arrivals $pin] {*}[arrivals $loads]]
    }
    dict for {group ports} $groups {
        lassign $ports direction names
        foreach {check delay} {setup max hold min} {
            set worst [worst_path $direction $names $delay]
            if {$worst eq ""} {
                puts $out "slack $group $check none"
            } else {
                puts $out [format "slack %s %s %.6f crpr %.6f %s %s" $group $check {*}$worst]
            }
        }
    }
    close $out
}

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

if {$side eq "block"} {
    # Views and routed design
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $views/$sram_master.lef
    read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
    read_liberty $views/${sram_master}_TT_1p8V_25C.lib
    read_db $build/$revision/final/$design.odb

    # at_mean_arrival picks its register when the constraints are read, so
    # the parasitics come first.
    read_spef $handoff/${design}_$name.spef
    set ::clock_tree_built 1
    read_sdc [dict get $sdc_files $mode]

    # No credit for clock reconvergence, on request
    if {[info exists ::env(MODEL_CHECK_CREDIT)] && !$::env(MODEL_CHECK_CREDIT)} {
        set sta_crpr_enabled 0
    }

    # Reference registers
    set references {}
    foreach clock {clk_core clk_cfg} {
        set found [at_mean_arrival $clock]
        if {[llength $found] != 4} { error "no reference register for $clock" }
        lappend references $clock [lindex $found 3]
    }
    write_report $report $groups $references
    exit
}

# ----------------------------------------------------------------------------
# Model in a wrapper
# ----------------------------------------------------------------------------

# The budgets count from a register of the block, whose arrival the model
# does not carry. The wrapper holds a stand-in register for each clock, behind
# a delay from the port to the block's reference register, and at_mean_arrival
# picks it. Both cells load nothing, so the model's clock pins see the port's
# driving cell as the block's do.
set block_report $folder/block_${name}_$mode.rpt
set file [open $block_report]
set delays {}
foreach line [split [read $file] \n] {
    if {[lindex $line 0] ne "reference"} continue
    lassign $line - clock - - early - late - port_early port_late
    dict set delays $clock [expr {($early + $late - $port_early - $port_late) / 2}]
}
close $file
if {[dict size $delays] != 2} { error "$block_report gives no reference for both clocks" }

# Stand-in cells

set reference_lib $folder/reference_${name}_$mode.lib
set out [open $reference_lib w]
puts $out "library (model_check_reference) {
  delay_model : table_lookup;
  time_unit : \"1ns\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  capacitive_load_unit (1,pf);
  nom_process : 1.0;
  nom_voltage : 1.8;
  nom_temperature : 25.0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;"
dict for {clock delay} $delays {
    puts $out "  cell (reference_delay_$clock) {
    area : 0;
    pin (A) { direction : input; capacitance : 0; }
    pin (X) {
      direction : output;
      function : \"A\";
      timing () {
        related_pin : \"A\";
        timing_sense : positive_unate;
        cell_rise (scalar) { values (\"$delay\"); }
        cell_fall (scalar) { values (\"$delay\"); }
        rise_transition (scalar) { values (\"0.05\"); }
        fall_transition (scalar) { values (\"0.05\"); }
      }
    }
  }"
}
puts $out "  cell (reference_register) {
    area : 0;
    ff (state, state_inverted) { clocked_on : \"CLK\"; next_state : \"D\"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0; }
    pin (D) { direction : input; capacitance : 0; }
    pin (Q) {
      direction : output;
      function : \"state\";
      timing () {
        related_pin : \"CLK\";
        timing_type : rising_edge;
        cell_rise (scalar) { values (\"0\"); }
        cell_fall (scalar) { values (\"0\"); }
        rise_transition (scalar) { values (\"0.05\"); }
        fall_transition (scalar) { values (\"0.05\"); }
      }
    }
  }
}"
close $out

# Libraries and model
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty $views/${sram_master}_TT_1p8V_25C.lib
read_liberty $handoff/${design}_$name.lib
read_liberty $reference_lib

# Ports of the model, buses whole
set directions {}
set bits {}
foreach pin [get_lib_pins -of_objects [get_lib_cells */$design]] {
    set port [get_full_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> port bit]} { dict lappend bits $port $bit }
    dict set directions $port [get_property $pin direction]
}

set declarations {}
set connections {}
dict for {port direction} $directions {
    set range ""
    if {[dict exists $bits $port]} {
        set indices [lsort -integer [dict get $bits $port]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  $direction $range$port"
    lappend connections "    .$port\($port\)"
}

# Wrapper
set wrapper $folder/wrapper_${name}_$mode.v
set out [open $wrapper w]
puts $out "module ${design}_wrapper (\n[join $declarations ",\n"]\n);\n"
puts $out "  $design u_block (\n[join $connections ",\n"]\n  );\n"
foreach clock [dict keys $delays] {
    puts $out "  wire reference_clock_$clock;"
    puts $out "  reference_delay_$clock u_reference_delay_$clock (.A($clock), .X(reference_clock_$clock));"
    puts $out "  reference_register u_reference_$clock (.CLK(reference_clock_$clock), .D(1'b0), .Q());\n"
}
puts $out "endmodule"
close $out

# Without LEF the design links from Liberty alone.
read_verilog $wrapper
link_design ${design}_wrapper

# Constraints at the wrapper's ports
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]

set references {}
foreach clock {clk_core clk_cfg} {
    set found [at_mean_arrival $clock]
    if {[llength $found] != 4} { error "no stand-in register for $clock" }
    lappend references $clock [lindex $found 3]
}
write_report $report $groups $references
