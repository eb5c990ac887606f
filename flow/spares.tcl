# ======================================================================
# spares.tcl
# Spare-cell clusters placed from the channel rows
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage stitch
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set keepout_x0 [expr {$core_x1 - $keepout_size}]
set keepout_y0 [expr {$core_y1 - $keepout_size}]

# ----------------------------------------------------------------------
# Cluster positions
# ----------------------------------------------------------------------

# Every point of the core outside the keep-out must lie within 150 um of a
# cluster. Clusters are chosen greedily from points on the rows, which exist
# only in the channels, until every point of a grid over the core that a row
# can reach is covered. The radius leaves the grid's half diagonal and a few
# microns of legalization inside the limit.
set reach_um      137.0
set sample_step   15.0
set row_step      2
set along_step    40.0

set columns [expr {int(ceil(($core_x1 - $core_x0) / $sample_step)) + 1}]
set lines   [expr {int(ceil(($core_y1 - $core_y0) / $sample_step)) + 1}]
set uncovered 0
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set x [expr {min($core_x0 + $i * $sample_step, $core_x1)}]
        set y [expr {min($core_y0 + $j * $sample_step, $core_y1)}]
        if {$x > $keepout_x0 && $y > $keepout_y0} {
            continue
        }
        set open($i,$j) 1
        incr uncovered
    }
}
set grid_points $uncovered

# Candidates lie on every second row line, one every 40 um along each row
set candidates {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set line [expr {int(round(([$box yMin] - [$core yMin]) / ($row_height * $dbu)))}]
    if {$line % $row_step != 0} {
        continue
    }
    set y  [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set x0 [expr {double([$box xMin]) / $dbu + 5.0}]
    set x1 [expr {double([$box xMax]) / $dbu - 5.0}]
    for {set x $x0} {$x <= $x1} {set x [expr {$x + $along_step}]} {
        lappend candidates [list $x $y]
    }
    lappend candidates [list $x1 $y]
}

# Grid points within reach of each candidate
set reach_cells [expr {int(ceil($reach_um / $sample_step))}]
set covers {}
foreach candidate $candidates {
    lassign $candidate cx cy
    set ci [expr {int(round(($cx - $core_x0) / $sample_step))}]
    set cj [expr {int(round(($cy - $core_y0) / $sample_step))}]
    set points {}
    for {set i [expr {$ci - $reach_cells}]} {$i <= $ci + $reach_cells} {incr i} {
        for {set j [expr {$cj - $reach_cells}]} {$j <= $cj + $reach_cells} {incr j} {
            if {![info exists open($i,$j)]} {
                continue
            }
            set dx [expr {min($core_x0 + $i * $sample_step, $core_x1) - $cx}]
            set dy [expr {min($core_y0 + $j * $sample_step, $core_y1) - $cy}]
            if {$dx * $dx + $dy * $dy <= $reach_um * $reach_um} {
                lappend points $i,$j
            }
        }
    }
    lappend covers $points
}

# Lazy greedy cover: a candidate's gain only falls as points are covered
set sites {}
set gains {}
for {set index 0} {$index < [llength $candidates]} {incr index} {
    lappend gains [list $index [llength [lindex $covers $index]]]
}
set gains [lsort -integer -decreasing -index 1 $gains]
while {$uncovered > 0 && [llength $gains] > 0} {
    lassign [lindex $gains 0] index stale
    set gain 0
    foreach point [lindex $covers $index] {
        if {$open($point)} {
            incr gain
        }
    }
    if {[llength $gains] > 1 && $gain < [lindex $gains 1 1]} {
        set gains [lsort -integer -decreasing -index 1 [lreplace $gains 0 0 [list $index $gain]]]
        continue
    }
    set gains [lrange $gains 1 end]
    if {$gain == 0} {
        continue
    }
    foreach point [lindex $covers $index] {
        if {$open($point)} {
            set open($point) 0
            incr uncovered -1
        }
    }
    lappend sites [lindex $candidates $index]
}
# Points that no row reaches within the radius are a fault of the floorplan,
# which the spare-cell check reports with their distance
puts "Spare-cell clusters: [llength $sites], $uncovered of $grid_points grid points beyond $reach_um um of every row"

# ----------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------

# Gates of one cluster. Each input is tied, at most eight pins to a tie cell,
# and the flop is held in reset with its clock tied high.
set cluster_gates {
    nand2_0 sg13g2_nand2_1
    nand2_1 sg13g2_nand2_2
    nor2_0  sg13g2_nor2_1
    nor2_1  sg13g2_nor2_2
    inv_0   sg13g2_inv_1
    inv_1   sg13g2_inv_4
    mux2    sg13g2_mux2_1
    xor2    sg13g2_xor2_1
    flop    sg13g2_dfrbpq_1
}

proc spare_tie {cluster_name tie_name master_name output_name} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${cluster_name}_$tie_name]
    set net [odb::dbNet_create $block ${cluster_name}_${tie_name}_net]
    [$tie findITerm $output_name] connect $net
    return [list $tie $net]
}

set map [open $report_dir/spares.txt w]
puts $map [format "%-10s %10s %10s" cluster x_um y_um]
set cluster_index 0
foreach site $sites {
    lassign $site x y
    set cluster_name [format spare_%03d $cluster_index]
    set members {}
    set tied_low  0
    set low_ties  {}
    lassign [spare_tie $cluster_name tiehi [lindex $tie_high 0] [lindex $tie_high 1]] high_tie high_net
    lappend members $high_tie
    foreach {gate_name master_name} $cluster_gates {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${cluster_name}_$gate_name]
        lappend members $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {$gate_name eq "flop" && [$mterm getName] in {CLK RESET_B}} {
                $iterm connect $high_net
                continue
            }
            if {$tied_low % 8 == 0} {
                lassign [spare_tie $cluster_name tielo_[llength $low_ties] [lindex $tie_low 0] [lindex $tie_low 1]] low_tie low_net
                lappend low_ties $low_tie
                lappend members $low_tie
            }
            $iterm connect $low_net
            incr tied_low
        }
    }

    # Members start side by side on two rows about the site and are legalized together
    set offset 0
    set half [expr {[llength $members] / 2}]
    foreach inst $members {
        set master [$inst getMaster]
        set row_shift [expr {[lsearch $members $inst] < $half ? 0 : 1}]
        if {[lsearch $members $inst] == $half} {
            set offset 0
        }
        $inst setLocation [expr {round($x * $dbu) + $offset}] [expr {round(($y - $row_height / 2) * $dbu) + $row_shift * round($row_height * $dbu)}]
        $inst setPlacementStatus PLACED
        incr offset [$master getWidth]
    }
    puts $map [format "%-10s %10.1f %10.1f" $cluster_name $x $y]
    incr cluster_index
}
close $map

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Supplies are connected first, because global_connect skips dont_touch cells.
# Every member but the flop is dont_touch, with its tie nets, and the flop
# stays free, since the tree builder stops at a dont_touch flop.
global_connect
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_flop [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

detailed_placement
check_placement -verbose

# The clusters stay where the channel geometry put them: later stages block
# the back channels and edge strips while they place buffers, and their
# legalization must not move a spare
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

save_stage spares
write_def $build_dir/spares.def
