# ======================================================================
# droute.tcl
# Detailed routing on the global routes
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage groute
routing_setup

# Signals stay on Metal2 to Metal5. Metal1 serves only to reach cell pins.
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    $signal_layer_max \
    -output_drc           $report_dir/droute_drc.rpt \
    -droute_end_iter      64 \
    -verbose              1

save_stage droute
write_def $build_dir/droute.def
