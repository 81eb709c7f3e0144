# ============================================================================
# setup.tcl : views and common procedures of the flow
# ============================================================================

source flow/config.tcl
source tools/layout.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram_master.lef

# Stages time at ss unless they name more corners, which then become scenes.
# The SRAM has a typical view only, which the SDC derates by 10 percent, and
# serves every corner.
set corner_libs {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
if {![info exists corners]} { set corners ss }
foreach corner $corners {
    read_liberty $cell_libs/[dict get $corner_libs $corner]
}
read_liberty $views/${sram_master}_TT_1p8V_25C.lib

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------

proc stage_file {name} { return $::build/$::revision/$name }

proc save_stage {name} {
    write_db  [stage_file $name.odb]
    write_def [stage_file $name.def]
}

# Each mode is timed at each corner, from the committed constraints.
proc read_modes {modes} {
    set ::modes_read $modes
    foreach mode $modes {
        read_sdc -mode $mode [dict get $::sdc_files $mode]
    }
    foreach mode $modes {
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty [list \
                $::cell_libs/[dict get $::corner_libs $corner] $::views/${::sram_master}_TT_1p8V_25C.lib]
        }
    }
}

# Wire values and layers are not kept in the database, so every stage that
# times or routes sets them again.
proc wire_settings {} {
    source $::platform/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock  -layers {met3 met4}
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
}

proc route_settings {} {
    dict for {layer share} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
}

source flow/parasitics.tcl
