# ======================================================================
# load.tcl
# Views and database loading for each stage
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
file mkdir $build_dir $report_dir

set_thread_count $threads

# Slow and fast corners in every session, so that repairs see both
proc read_kit_views {} {
    global cell_lib
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $cell_lib($corner)
        foreach lib [macro_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_kit_abstracts {} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# The previous stage's database, its timing views and the functional constraints
proc load_stage {stage} {
    global build_dir project_root
    read_kit_views
    read_db $build_dir/$stage.odb
    read_sdc $project_root/constraints/tbaq_func.sdc
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
}

proc routing_setup {} {
    global signal_layer_min signal_layer_max clock_layer_min clock_layer_max layer_adjustment project_root
    source $project_root/flow/rc.tcl
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
