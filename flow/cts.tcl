# ======================================================================
# cts.tcl
# Clock tree, early macro clocks and timing repair
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage spares
routing_setup
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Tree and repair buffers stay out of the back channels and edge strips,
# where the tree builder would otherwise put the tree's upper levels
# (runs/groute_15.rst)
set back_blockages [block_back_channels]

# Shift paths are timed with the scan enable free, so that hold repair sees them
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}
free_scan_enable
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The SRAM clock pins leave the tree builder, which would balance them with
# the registers. They are hung on earlier points of the finished tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend macro_clock_pins [list $inst $pin_name [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins taken off the tree: [llength $macro_clock_pins]"

# Liberty's fanout limit of 8 binds the leaves, so clusters hold at most 8 sinks
clock_tree_synthesis \
    -root_buf                      sg13g2_buf_16 \
    -buf_list                      {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size          8 \
    -sink_clustering_max_diameter  60 \
    -distance_between_buffers      100 \
    -apply_ndr                     none \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pins, fed from the tree
# net whose arrival at the slow corner is nearest to the registers' mean less
# the planned lead and the buffer's own delay
set macro_lead   0.5
set buffer_delay 0.15
set search_um    400.0

lassign [::clock_arrival::measure clk] clock_name register_pins means
set mean_slow [expr {[dict get $means slow] * 1e9}]

proc arrival_slow {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk slow]} {
        return {}
    }
    return [expr {[dict get $found clk slow] * 1e9}]
}

# A macro is fed only from buffered copies of the net that clocked it
# before: from that net through buffers only. The trees behind the clock
# gates carry clk's arrival too, and an SRAM of the free-running clock fed
# from one of them would be clocked only while that gate is open (the
# gate-level bench failed on groute_49's netlist, whose power_1 and map_1
# clocks came from the allocator's gated tree).
proc buffered_copies {net_name} {
    set block [ord::get_db_block]
    set start [$block findNet $net_name]
    if {$start eq "NULL"} {
        error "Clock net $net_name of an SRAM is gone after the tree"
    }
    set found [dict create [$start getName] 1]
    set queue [list $start]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && ![dict exists $found [$output getName]]} {
                dict set found [$output getName] 1
                lappend queue $output
            }
        }
    }
    return $found
}

# Tree nets of clk, with the arrival at their driver and the driver's place
set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set pin [sta::find_pin [$inst getName]/X]
    set arrival [arrival_slow $pin]
    if {$arrival eq {}} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend tree_nets [list [$output getNet] $arrival $x $y]
}
puts "Tree nets of clk: [llength $tree_nets]"

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set target [expr {$mean_slow - $macro_lead - $buffer_delay}]
set macro_index 0
foreach inst [lsort -unique [lmap entry $macro_clock_pins {lindex $entry 0}]] {
    set pins {}
    set sources [dict create]
    foreach entry $macro_clock_pins {
        if {[lindex $entry 0] eq $inst} {
            lappend pins [$inst findITerm [lindex $entry 1]]
            set sources [dict merge $sources [buffered_copies [lindex $entry 2]]]
        }
    }
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best {}
    foreach entry $tree_nets {
        lassign $entry net arrival x y
        if {![dict exists $sources [$net getName]]} {
            continue
        }
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $search_um} {
            continue
        }
        set miss [expr {abs($arrival - $target)}]
        if {$best eq {} || $miss < [lindex $best 0]} {
            set best [list $miss $net $arrival]
        }
    }
    if {$best eq {}} {
        error "No clk tree net lies within $search_um um of [$inst getName]"
    }
    lassign $best miss source_net source_arrival

    # The buffer stands just outside the halo, in front of the clock pins
    set name "clkmacro_$macro_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set leaf   [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $leaf
    foreach pin $pins {
        $pin connect $leaf
    }
    set macro_box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$inst getOrient] eq "MX"} {
        set y [expr {[$macro_box yMax] + $halo}]
    } else {
        set y [expr {[$macro_box yMin] - $halo - [$buffer_master getHeight]}]
    }
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    puts [format "%-26s fed from %-24s at %.3f ns" [$inst getName] [$source_net getName] $source_arrival]
    incr macro_index
}

# ----------------------------------------------------------------------
# Registers on the tree's upper levels
# ----------------------------------------------------------------------

# The tree builder leaves a few registers on branch nets that also feed the
# next level's buffers: groute_52's tree had 40 such flops, up to 599 um
# from their driver, and on groute_49's route one of them,
# u_test.u_mbist.bist_a_wen[8]_reg, read 206.98 ps of clock slew at the
# typical corner against 150 (signoff_1). Each gets a leaf buffer of the
# tree's own leaf size beside it, which also puts it at the leaves' depth.
# Clock gates stay where the builder balanced their subtrees.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set stray_index 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [string match *_leaf_* [$net getName]]} {
        continue
    }
    set feeds_tree 0
    set stray_pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* [$master getName]]} {
            lappend stray_pins $iterm
        } elseif {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} {
            set feeds_tree 1
        }
    }
    if {!$feeds_tree} {
        continue
    }
    foreach iterm $stray_pins {
        set register [$iterm getInst]
        set name     "clkstray_$stray_index"
        set buffer   [odb::dbInst_create $block $leaf_master $name]
        set leaf     [odb::dbNet_create $block "${name}_net"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        $iterm disconnect
        $iterm connect $leaf
        lassign [$register getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr stray_index
    }
}
puts "Leaf buffers for registers on upper tree levels: $stray_index"

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------

# Port budgets count from the registers' mean arrival, which exists only now
set ::clock_tree_built 1
read_sdc $project_root/constraints/tbaq_func.sdc
free_scan_enable
estimate_parasitics -placement

source $project_root/flow/report.tcl
report_clock_tree cts_tree

# ----------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------

set_max_fanout $max_fanout [current_design]
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.08 -setup_margin 0.0

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
optimize_mirroring

# The placement check reads blocked rows as no rows, so it runs once the
# strips are open again
open_back_channels $back_blockages
check_placement -verbose
global_connect
save_stage cts
write_def $build_dir/cts.def

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Figures are read in the functional mode as written, with the scan enable held
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_tree cts
report_stage cts
require_constrained
