# ======================================================================
# views.tcl
# Hand-off views of the final block
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

set view_dir $build_dir/views
file mkdir $view_dir

# One corner a session. With several corners loaded, the fast model would
# take the slow clock-to-output and hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
define_corners $corner
set ::flow_corners [list $corner]
read_liberty -corner $corner $cell_lib($corner)
foreach lib [macro_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $build_dir/final.odb

# The model must not count the port driver into each arc, so the views are
# written from the functional constraints without the driving cells
set ::views_without_driver 1
set ::clock_tree_built 1
read_sdc $project_root/constraints/tbaq_func.sdc
# The corner's parasitics, with the capacitance scaled as the sign-off
# scales it for that corner
read_corner_spefs $build_dir/final.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name tbaq_$corner $view_dir/tbaq_$corner.lib

# ----------------------------------------------------------------------
# Abstract, netlist and constraints, once
# ----------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/tbaq.lef
    write_verilog $view_dir/tbaq.v
    write_sdc -no_timestamp $view_dir/tbaq_func.sdc
    file copy -force $build_dir/final.spef $view_dir/tbaq.spef
    file copy -force $build_dir/final.gds $view_dir/tbaq.gds
}
