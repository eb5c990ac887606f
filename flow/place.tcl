# ======================================================================
# place.tcl
# Global and detailed placement with design repair
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage pdn
routing_setup
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Back channels and edge strips
# ----------------------------------------------------------------------

# The rows behind a macro reach the logic only across a macro, where nothing
# can run upright, so they are kept for spare cells. They are blocked while
# the logic is placed and opened again for the spare-cell stage.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set back_blockages [block_back_channels]

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# Ports that switch get a buffer of their own at the edge
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density -pad_left $place_pad_global -pad_right $place_pad_global

# ----------------------------------------------------------------------
# Capture flops at the macro pins
# ----------------------------------------------------------------------

# A read leaves about 0.9 ns for wire at the slow corner, so each capture flop
# is moved in front of its read data pin, just outside the halo, before the
# placer's wire buffering can see a long net. Legalization then spreads them.
proc pull_capture_flops {} {
    global macro_halo
    set block [ord::get_db_block]
    set pulled 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro_box [$inst getBBox]
        set pins_north [expr {[$inst getOrient] eq "MX"}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {$load ne $iterm} {
                    lappend loads $load
                }
            }
            if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
                continue
            }
            set flop [[lindex $loads 0] getInst]
            set pin_box [$iterm getBBox]
            set height [[$flop getMaster] getHeight]
            set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
            set x [expr {[$pin_box xMin] - [[$flop getMaster] getWidth] / 2}]
            if {$pins_north} {
                set y [expr {[$macro_box yMax] + $halo}]
            } else {
                set y [expr {[$macro_box yMin] - $halo - $height}]
            }
            $flop setLocation $x $y
            incr pulled
        }
    }
    puts "Capture flops moved to their macro pins: $pulled"
}
pull_capture_flops
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

set_max_fanout $max_fanout [current_design]
repair_design

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
optimize_mirroring
check_placement -verbose

open_back_channels $back_blockages

global_connect
save_stage place
write_def $build_dir/place.def

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
source $project_root/flow/report.tcl
report_stage place
require_constrained
