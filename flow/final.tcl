# ======================================================================
# final.tcl
# Filler cells, final database, DEF and netlist
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage eco_spares
set ::clock_tree_built 1
read_sdc $project_root/constraints/tbaq_func.sdc
routing_setup

# ----------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------

# Decap took every gap of four sites or more before routing; plain fill
# cells close the rest, since they carry no Metal1 beside the rails
filler_placement -prefix FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

check_antennas -report_file $report_dir/final_antenna.txt

# Extraction comes after the views are written, because it drops the
# router's patches from the session
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
# Timing in the session that extracted differs from the written parasitics
# read again (groute_49's route: setup +1.299 ns in the session, -3.061 ns
# from the file), so the report reads the file
read_corner_spefs $build_dir/final.spef
set_propagated_clock [all_clocks]
source $project_root/flow/report.tcl
report_clock_tree final
report_stage final
require_constrained
