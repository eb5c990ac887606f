# ======================================================================
# groute.tcl
# Global routing, repair, antennas and decap
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage cts
set ::clock_tree_built 1
read_sdc $project_root/constraints/tbaq_func.sdc
routing_setup
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# Shift paths are timed with the scan enable free, so that hold repair sees them
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------

# Layers and capacity adjustments come from the settings. The keep-out's
# obstructions on Metal1 to Metal5 stay in the database and block the router.
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $report_dir/groute_congestion_first.rpt
estimate_parasitics -global_routing

source $project_root/flow/report.tcl
set_case_analysis 0 [get_ports scan_en]
report_stage groute_first
unset_case_analysis [get_ports scan_en]

# Repair and detailed routing on a congested route waste hours, so the
# stage stops here while any gcell overflows
proc congested_gcells {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}
set overflowed [congested_gcells $report_dir/groute_congestion_first.rpt]
if {$overflowed > 0} {
    error "Global routing leaves $overflowed congested gcells, see groute_congestion_first.rpt"
}

# ----------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------

set back_blockages [block_back_channels]
global_route -start_incremental
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/groute_congestion.rpt
set overflowed [congested_gcells $report_dir/groute_congestion.rpt]
if {$overflowed > 0} {
    error "Repair leaves $overflowed congested gcells, see groute_congestion.rpt"
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

open_back_channels $back_blockages
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect

# ----------------------------------------------------------------------
# Decap in free sites
# ----------------------------------------------------------------------

# Decap cells placed before detailed routing keep clear of the router's
# Metal1; the gaps too narrow for one take plain fill after routing.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4}
global_connect
check_placement -verbose

save_stage groute
write_def $build_dir/groute.def
write_guides $build_dir/groute.guide

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_stage groute
require_constrained
