# ======================================================================
# eco_spares.tcl
# Spare-cluster reach ECO on the routed database
# ======================================================================

# The spare stage places each cluster's members side by side eastward
# from the site that its cover was computed for, so the cluster's centre,
# from which the spare-cell check measures (scripts/check_spares.tcl),
# lies east of that site. signoff_10's and signoff_13's final databases
# read 150.4 um at one point of the check's grid (runs/signoff_12.rst,
# Section 7). Centring the members in the spare stage changes every stage
# after it; this stage moves single members instead, on the database that
# the timing ECO left, and changes nothing else.
#
# While the worst point of the check's grid, with the grid's half
# diagonal added, lies beyond the target, each of the clusters nearest it
# is tried: every member, at every fourth site of the decap room in the
# cluster's outline grown by a few microns. The move that leaves the
# lowest worst distance is made, if it lowers it enough: the member takes the
# place of decap cells, whose gap final.tcl fills again. The tie nets of
# the moved members lose their wires and are routed again. The stage
# writes the clusters' centres as the hand-off spare-cell map, and fails
# if a move leaves the placement illegal; a target that no move meets is
# reported and left to the spare-cell check.

source [file join [file dirname [info script]] load.tcl]

load_stage eco
set ::clock_tree_built 1
read_sdc $project_root/constraints/tbaq_func.sdc
routing_setup

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set keepout_x0 [expr {$core_x1 - $keepout_size}]
set keepout_y0 [expr {$core_y1 - $keepout_size}]

# The check's limit is 150 um on its 5 um grid plus the grid's half
# diagonal; the stage aims half a micron inside it. On signoff_13's ECO
# database one move reached 149.4 um, and five more towards 149.0 gained
# 0.1 um between them (a probe of this stage without its routing)
set reach_target   149.5
# Least gain for which a member is moved, in um
set least_gain     0.05
set grid_step      5.0
set grid_slack     [expr {$grid_step / sqrt(2.0)}]
set bucket_um      150.0
# Clusters tried at each move, nearest the worst point first
set tried_clusters 3
# How far outside its cluster's outline a member may go, in um
set member_reach   12.0
# Step along a run of decap room, in sites
set site_step      4
set max_moves      6

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x0     [[[lindex [$block getRows] 0] getBBox] xMin]

# ----------------------------------------------------------------------
# Clusters and their reach
# ----------------------------------------------------------------------

# Members of each cluster, every instance named spare_NNN_*, as the check
# counts them
proc cluster_members {} {
    set clusters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
            dict lappend clusters $cluster $inst
        }
    }
    return $clusters
}

# Centre of a cluster in um: the mean of its members' centres
proc cluster_centre {members} {
    global dbu
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Nearest and second nearest cluster of every grid point. Sets ::worst
# (distance and point, grid slack left out), ::owned (cluster -> points
# that it is nearest to, each with its second nearest distance) and
# ::owner_worst (cluster -> farthest of its points).
proc reach_map {centres} {
    global core_x0 core_y0 core_x1 core_y1 keepout_x0 keepout_y0 grid_step bucket_um
    set buckets [dict create]
    dict for {cluster centre} $centres {
        lassign $centre x y
        dict lappend buckets [expr {int($x / $bucket_um)}],[expr {int($y / $bucket_um)}] [list $cluster $x $y]
    }
    set ::owned [dict create]
    set ::owner_worst [dict create]
    set ::worst [list 0.0 0.0 0.0]
    for {set x $core_x0} {$x <= $core_x1 + 1e-6} {set x [expr {$x + $grid_step}]} {
        for {set y $core_y0} {$y <= $core_y1 + 1e-6} {set y [expr {$y + $grid_step}]} {
            if {$x > $keepout_x0 && $y > $keepout_y0} {
                continue
            }
            set bx [expr {int($x / $bucket_um)}]
            set by [expr {int($y / $bucket_um)}]
            set first 1e9
            set second 1e9
            set owner ""
            for {set i [expr {$bx - 2}]} {$i <= $bx + 2} {incr i} {
                for {set j [expr {$by - 2}]} {$j <= $by + 2} {incr j} {
                    if {![dict exists $buckets $i,$j]} {
                        continue
                    }
                    foreach entry [dict get $buckets $i,$j] {
                        lassign $entry cluster cx cy
                        set distance [expr {hypot($x - $cx, $y - $cy)}]
                        if {$distance < $first} {
                            set second $first
                            set first $distance
                            set owner $cluster
                        } elseif {$distance < $second} {
                            set second $distance
                        }
                    }
                }
            }
            if {$owner eq ""} {
                error "ECO spares: no cluster within reach of the grid point ($x, $y)"
            }
            dict lappend ::owned $owner [list $x $y $second]
            if {![dict exists $::owner_worst $owner] || $first > [dict get $::owner_worst $owner]} {
                dict set ::owner_worst $owner $first
            }
            if {$first > [lindex $::worst 0]} {
                set ::worst [list $first $x $y]
            }
        }
    }
}

# ----------------------------------------------------------------------
# Decap room
# ----------------------------------------------------------------------

# Runs of abutting spacer cells by row: list of {y x1 x2 orient {insts}}
proc spacer_runs {} {
    set by_row [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient] $inst]
    }
    set runs {}
    dict for {y cells} $by_row {
        set current {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x1 x2 orient inst
            if {[llength $current] > 0 && [lindex $current 2] == $x1} {
                lset current 2 $x2
                lset current 4 [concat [lindex $current 4] [list $inst]]
            } else {
                if {[llength $current] > 0} {
                    lappend runs $current
                }
                set current [list $y $x1 $x2 $orient [list $inst]]
            }
        }
        lappend runs $current
    }
    return $runs
}

# ----------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------

# Worst distance over a cluster's points with its centre at (cx, cy): a
# point keeps the nearer of the moved centre and its second nearest
proc owned_worst {points cx cy} {
    set worst 0.0
    foreach point $points {
        lassign $point x y second
        set distance [expr {min($second, hypot($x - $cx, $y - $cy))}]
        if {$distance > $worst} {
            set worst $distance
        }
    }
    return $worst
}

# Best single-member move of a cluster: {worst distance, displacement,
# member, run, origin} in dbu, or {} where the cluster has no decap room
proc best_move {cluster members runs other_worst} {
    global dbu member_reach site_step site_width row_x0
    lassign [cluster_centre $members] cx cy
    set count [llength $members]
    # Only points whose second nearest cluster is farther than the rest of
    # the grid's worst can set the worst distance
    set points {}
    foreach point [dict get $::owned $cluster] {
        if {[lindex $point 2] > $other_worst} {
            lappend points $point
        }
    }
    set x1 1e18
    set y1 1e18
    set x2 -1e18
    set y2 -1e18
    foreach inst $members {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    set grow [expr {round($member_reach * $dbu)}]
    set x1 [expr {$x1 - $grow}]
    set y1 [expr {$y1 - $grow}]
    set x2 [expr {$x2 + $grow}]
    set y2 [expr {$y2 + $grow}]
    set best {}
    foreach run $runs {
        lassign $run ry rx1 rx2 orient cells
        if {$ry < $y1 || $ry > $y2 || $rx2 <= $x1 || $rx1 >= $x2} {
            continue
        }
        foreach inst $members {
            set master [$inst getMaster]
            set width  [$master getWidth]
            set height [$master getHeight]
            set box [$inst getBBox]
            set mx [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set my [expr {([$box yMin] + [$box yMax]) / 2.0}]
            # Site-aligned origins inside the run and the grown outline
            set first [expr {max($rx1, $x1)}]
            set first [expr {$row_x0 + (($first - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            set last  [expr {min($rx2, $x2) - $width}]
            for {set origin $first} {$origin <= $last} {incr origin [expr {$site_step * $site_width}]} {
                set nx [expr {$origin + $width / 2.0}]
                set ny [expr {$ry + $height / 2.0}]
                set ncx [expr {$cx + ($nx - $mx) / $count / $dbu}]
                set ncy [expr {$cy + ($ny - $my) / $count / $dbu}]
                set worst [expr {max($other_worst, [owned_worst $points $ncx $ncy])}]
                set displacement [expr {hypot($nx - $mx, $ny - $my) / $dbu}]
                if {[llength $best] == 0 || $worst < [lindex $best 0] - 1e-6 \
                        || ($worst < [lindex $best 0] + 1e-6 && $displacement < [lindex $best 1])} {
                    set best [list $worst $displacement $inst $run $origin]
                }
            }
        }
    }
    return $best
}

set clusters [cluster_members]
if {[dict size $clusters] == 0} {
    error "ECO spares: the database holds no spare cluster"
}
set moved_nets [dict create]
set moves 0
set log [open $report_dir/eco_spares_moves.txt w]
puts $log [format "%-24s %-20s %-20s %10s" member from_um to_um worst_um]

global_route -start_incremental

while 1 {
    set centres [dict create]
    dict for {cluster members} $clusters {
        dict set centres $cluster [cluster_centre $members]
    }
    reach_map $centres
    lassign $::worst worst wx wy
    puts [format "ECO spares: worst point (%.0f, %.0f) %.1f um from a cluster with the grid slack, target %.1f um" \
        $wx $wy [expr {$worst + $grid_slack}] $reach_target]
    if {$worst + $grid_slack <= $reach_target} {
        break
    }
    if {$moves >= $max_moves} {
        puts "ECO spares: target missed after $moves moves; the spare-cell check judges it"
        break
    }

    # The clusters nearest the worst point
    set nearest {}
    dict for {cluster centre} $centres {
        lassign $centre cx cy
        lappend nearest [list $cluster [expr {hypot($wx - $cx, $wy - $cy)}]]
    }
    set nearest [lrange [lsort -real -index 1 $nearest] 0 [expr {$tried_clusters - 1}]]
    set runs [spacer_runs]
    set best {}
    foreach entry $nearest {
        set cluster [lindex $entry 0]
        # Worst distance of every other cluster's points, which this move
        # can only shorten
        set other_worst 0.0
        dict for {owner distance} $::owner_worst {
            if {$owner ne $cluster && $distance > $other_worst} {
                set other_worst $distance
            }
        }
        set move [best_move $cluster [dict get $clusters $cluster] $runs $other_worst]
        if {[llength $move] > 0 && ([llength $best] == 0 || [lindex $move 0] < [lindex $best 0] - 1e-6 \
                || ([lindex $move 0] < [lindex $best 0] + 1e-6 && [lindex $move 1] < [lindex $best 1]))} {
            set best $move
        }
    }
    if {[llength $best] == 0 || [lindex $best 0] > $worst - $least_gain} {
        puts "ECO spares: no move of a member of [join [lsort [lmap entry $nearest {lindex $entry 0}]] {, }] shortens the worst distance by $least_gain um; the spare-cell check judges it"
        break
    }

    # The member takes the place of the decap cells under it
    lassign $best new_worst displacement inst run origin
    lassign $run ry rx1 rx2 orient cells
    set width [[$inst getMaster] getWidth]
    foreach cell $cells {
        set box [$cell getBBox]
        if {[$box xMax] > $origin && [$box xMin] < $origin + $width} {
            odb::dbInst_destroy $cell
        }
    }
    set box [$inst getBBox]
    set from [format "(%.2f, %.2f)" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    # Spares stand FIRM; the member keeps its status at the new place
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $origin $ry
    $inst setPlacementStatus $status
    set to [format "(%.2f, %.2f)" [expr {double($origin) / $dbu}] [expr {double($ry) / $dbu}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set moved_nets [$net getName] $net
        }
    }
    incr moves
    puts [format "ECO spares: %s moved %.1f um from %s to %s; worst %.1f um with the grid slack" \
        [$inst getName] $displacement $from $to [expr {$new_worst + $grid_slack}]]
    puts $log [format "%-24s %-20s %-20s %10.1f" [$inst getName] $from $to [expr {$new_worst + $grid_slack}]]
}
close $log

# ----------------------------------------------------------------------
# Placement and routing of the moved members' nets
# ----------------------------------------------------------------------

global_connect
check_placement -verbose
puts "ECO spares: $moves members moved, [dict size $moved_nets] nets to route again"
if {$moves > 0} {
    dict for {net_name net} $moved_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 30 \
        -congestion_report_file $report_dir/eco_spares_congestion.rpt
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
    detailed_route \
        -output_drc      $report_dir/eco_spares_drc.rpt \
        -droute_end_iter 64 \
        -verbose         1
} else {
    global_route -end_incremental -allow_congestion -congestion_iterations 30 \
        -congestion_report_file $report_dir/eco_spares_congestion.rpt
}

save_stage eco_spares

# Hand-off spare-cell map: each cluster's centre on the routed layout
set map [open $report_dir/spare_map.txt w]
puts $map "# Spare-cell clusters of the final layout: centre of each cluster's members, in um (flow/eco_spares.tcl)"
puts $map [format "%-10s %10s %10s %8s" cluster x_um y_um members]
dict for {cluster members} [cluster_members] {
    lassign [cluster_centre $members] x y
    puts $map [format "%-10s %10.2f %10.2f %8d" $cluster $x $y [llength $members]]
}
close $map
