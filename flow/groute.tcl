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
# The functional constraints hold the scan inputs at 0. In shift they
# arrive from 0 ns after the mean clock arrival (constraints/tbaq_shift.sdc),
# and signoff_4 found scan_in[4] to u_fft.fft_d32.b_rdata[24]_reg/SCD 34 ps
# short of hold at the fast corner, so the repairs see them with that
# minimum delay (and a maximum of 0 ns, which leaves their setup slack).
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_in[*]}]

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------

# Layers and capacity adjustments come from the settings. The keep-out's
# obstructions on Metal1 to Metal5 stay in the database and block the router.
# Each global route allows congestion, so that its routes are kept and the
# estimate can be reported, and then counts the congested gcells in its
# report. The stage stops at any: with one gcell over, every net that the
# design repair touches is routed again through the router's overflow
# passes, and signoff_6's first repair, on 20 gcells over by one track,
# had not finished its first iteration after 16 minutes, in
# FastRouteCore::getOverflow2Dmaze below EstimateParasitics::updateParasitics
# (runs/droute_4.rst, Section 9). Without -allow_congestion the router keeps
# no routes, so signoff_5 stopped on its estimate (EST-0005, Section 8).
set max_congested_gcells 0

proc congested_gcells {report} {
    if {![file exists $report]} {
        error "Global route congestion report $report is missing"
    }
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# The router writes a report only when some gcell overflows, so each
# report is deleted before its route and a missing one reads as none. An
# incremental route can end congested without writing its report: on
# groute_60's route stage the route after the timing repair warned
# GRT-0115 and left no report, and the count read 0. The router's own
# lines are therefore read as well, and its congestion warning counts as
# at least one congested gcell.
proc route_and_count {report args} {
    file delete -force $report
    tee -variable route_log [list global_route {*}$args -allow_congestion -congestion_report_file $report]
    set count 0
    if {[file exists $report]} {
        set count [congested_gcells $report]
    }
    if {$count == 0 && [regexp {GRT-0115} $route_log]} {
        puts "Global router reports congestion (GRT-0115) and wrote no report to [file tail $report]"
        set count 1
    }
    puts "Congested gcells after [file tail $report]: $count"
    return $count
}

proc require_uncongested {count report} {
    global max_congested_gcells
    if {$count > $max_congested_gcells} {
        error "Global routing left $count congested gcells (at most $max_congested_gcells), see $report"
    }
}

set first_report $report_dir/groute_congestion_first.rpt
set first_count [route_and_count $first_report -congestion_iterations 100 -verbose]
estimate_parasitics -global_routing

source $project_root/flow/report.tcl
set_case_analysis 0 [get_ports scan_en]
report_stage groute_first
unset_case_analysis [get_ports scan_en]
require_uncongested $first_count $first_report

# ----------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------

# The repairs run outside the router's incremental mode, which re-routes the
# dirtied nets after every repeater and on groute_25's route ran for hours
# (runs/groute_24.rst). Only the legalization that follows each repair is
# routed incrementally.
set back_blockages [block_back_channels]
set_max_fanout $max_fanout [current_design]

# With the fitted per-layer capacitance of flow/rc.tcl, droute_3's
# extraction lies a median 4 to 9% and, for one net in ten, 18 to 21% over
# the estimate of the same wires, and the slow sign-off corner adds 12%;
# the repair keeps 30% margin on slew and capacitance (runs/droute_4.rst,
# Section 2)
set repair_margin 30
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

global_route -start_incremental
detailed_placement
require_uncongested [route_and_count $report_dir/groute_congestion_design.rpt -end_incremental] $report_dir/groute_congestion_design.rpt

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# Diodes go in before the timing repair, since their loads broke the slew
# limit on nets that the repair had already passed (2.97 ns against 2.51 on
# groute_49's first full run)
open_back_channels $back_blockages
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect

# ----------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------

set back_blockages [block_back_channels]
estimate_parasitics -global_routing
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
size_reset_trees
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 0.05
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0

global_route -start_incremental
detailed_placement
require_uncongested [route_and_count $report_dir/groute_congestion.rpt -end_incremental] $report_dir/groute_congestion.rpt
open_back_channels $back_blockages

# Repeaters and hold buffers of the repair get their diodes too
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Second repair round on the routes of the first round's cells
# ----------------------------------------------------------------------

# The repairs place their cells outside the router's incremental mode, so
# they judge new nets on the placement estimate. Routed afterwards, past the
# cells that legalization moved, some of those nets and their neighbours
# came out long: on groute_54 the stage ended at -1.193 ns where the setup
# repair had left +0.051 ns, behind a sg13g2_nand2b_1 driving 0.311 pF at
# 2.88 ns of slew. A second round repairs on the routed nets.
set_case_analysis 0 [get_ports scan_en]
report_stage groute_round1
unset_case_analysis [get_ports scan_en]
set back_blockages [block_back_channels]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 0.05
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0

global_route -start_incremental
detailed_placement
require_uncongested [route_and_count $report_dir/groute_congestion_round2.rpt -end_incremental] $report_dir/groute_congestion_round2.rpt
open_back_channels $back_blockages
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Decap in free sites
# ----------------------------------------------------------------------

# Decap cells placed before detailed routing keep clear of the router's
# Metal1. Plain fill closes the gaps that no decap fits in the same pass,
# because the placer fails on a gap that its masters cannot fill exactly
# (DPL-0002 on a gap of 177 sites, groute_49).
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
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
