set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/views_corners.tcl
set build_dir $::env(BUILD_DIR)
set layout_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/8_eco2.odb"}]
set view_dir $build_dir/views
file mkdir $view_dir
set kind $::env(VIEW_KIND)
if {$kind ni {lef spef liberty sdc}} {
    error "VIEW_KIND '$kind' is none of lef, spef, liberty and sdc"
}

# LEF ABSTRACT
# Every layer that the block uses is blocked over the whole die, the SRAM strips and the grid with it,
# so the top routes around the block and reaches it only at its pins.
if {$kind eq "lef"} {
    read_db $layout_db
    write_abstract_lef -bloat_occupied_layers $view_dir/ppmrx.lef
}

# PARASITICS
# Each corner's file is the nominal extraction with its capacitance unit scaled as the sign-off reads
# it at that corner.
if {$kind eq "spef"} {
    source $flow_dir/parasitics.tcl
    set corner [view_corner]
    read_db $layout_db
    set_via_resistance
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/ppmrx_$corner.nominal.spef
    scale_spef $view_dir/ppmrx_$corner.nominal.spef $view_dir/ppmrx_$corner.spef [view_cap_scale $corner]
    file delete $view_dir/ppmrx_$corner.nominal.spef
}

# TIMING MODEL
# One corner a session: with several corners loaded, the fast model takes the slow clock-to-output.
# VIEW_SDC is the mode's SDC without set_driving_cell, since the model would count the clock port's
# driver into every arc.
if {$kind eq "liberty"} {
    set corner [view_corner]
    set mode $::env(VIEW_MODE)
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_db $layout_db
    read_spef $view_dir/ppmrx_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ppmrx_${mode}_$corner -cell_name ppmrx $view_dir/ppmrx_${mode}_$corner.lib
}

# CONSTRAINTS AS READ
# The port budgets count from the register nearest the mean clock arrival at every corner, so all
# three corners are loaded with their parasitics before the SDC is read.
if {$kind eq "sdc"} {
    set mode $::env(VIEW_MODE)
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
    read_db $layout_db
    foreach corner [dict keys $corner_libs] {
        read_spef -corner $corner $view_dir/ppmrx_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $view_dir/ppmrx_$mode.sdc
}
