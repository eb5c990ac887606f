# ======================================================================
# check_spares.tcl
# Spare-cell cluster contents and reach
# ======================================================================

# openroad -exit scripts/check_spares.tcl, with CHECK_DB naming the
# database (default build/flow/spares.odb). Exits 1 if any target is missed.

source [file join [file dirname [info script]] .. flow settings.tcl]

if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
} else {
    set database $build_dir/spares.odb
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

set reach_limit 150.0
set grid_step   5.0

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set keepout_x0 [expr {$core_x1 - $keepout_size}]
set keepout_y0 [expr {$core_y1 - $keepout_size}]

# ======================================================================
# Contents
# ======================================================================

# A cluster is every instance named spare_NNN_*. Each needs the planned gate
# types, placed cells, every input on a tie cell, and dont_touch on all but its flop.
set wanted_types {nand2 nor2 inv mux2 xor2 dfrbpq}
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
    }
}

set content_faults {}
set tie_faults {}
set touch_faults {}
set centres {}
dict for {cluster members} $clusters {
    set types {}
    set sum_x 0.0
    set sum_y 0.0
    set gates 0
    foreach inst $members {
        set master_name [[$inst getMaster] getName]
        # sg13g2_nand2_1 gives nand2, and sg13g2_tiehi, which has no drive suffix, tiehi
        set type [regsub {_[0-9]+$} [regsub {^sg13g2_} $master_name {}] {}]
        lappend types $type
        if {![$inst isPlaced]} {
            lappend content_faults "[$inst getName] unplaced"
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$type in {tiehi tielo}} {
            continue
        }
        incr gates
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                lappend tie_faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$type ne "dfrbpq" && ![$inst isDoNotTouch]} {
            lappend touch_faults [$inst getName]
        }
    }
    foreach type $wanted_types {
        if {$type ni $types} {
            lappend content_faults "$cluster lacks $type"
        }
    }
    if {$gates < 8 || $gates > 12} {
        lappend content_faults "$cluster has $gates gates"
    }
    lappend centres [list $cluster [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

result spare_clusters [expr {[dict size $clusters] > 0 && [llength $content_faults] == 0}] \
    "[dict size $clusters] clusters, [llength $content_faults] content faults [lrange $content_faults 0 2]"
result spare_inputs_tied [expr {[dict size $clusters] > 0 && [llength $tie_faults] == 0}] \
    "[llength $tie_faults] spare inputs on no tie cell [lrange $tie_faults 0 2]"
result spare_dont_touch [expr {[dict size $clusters] > 0 && [llength $touch_faults] == 0}] \
    "[llength $touch_faults] spare gates without dont_touch [lrange $touch_faults 0 2]"

# ======================================================================
# Reach
# ======================================================================

# Distance from each point of a 5 um grid over the core, keep-out excepted,
# to the nearest cluster centre. Any point lies within 3.6 um of the grid, so
# the limit is held against the grid's worst distance plus that.
set slack [expr {$grid_step / sqrt(2.0)}]
set buckets {}
set bucket_um 150.0
foreach centre $centres {
    lassign $centre cluster x y
    dict lappend buckets [expr {int($x / $bucket_um)}],[expr {int($y / $bucket_um)}] [list $x $y]
}

set worst 0.0
set worst_point {0 0}
set beyond 0
set points 0
for {set x $core_x0} {$x <= $core_x1 + 1e-6} {set x [expr {$x + $grid_step}]} {
    for {set y $core_y0} {$y <= $core_y1 + 1e-6} {set y [expr {$y + $grid_step}]} {
        if {$x > $keepout_x0 && $y > $keepout_y0} {
            continue
        }
        incr points
        set bx [expr {int($x / $bucket_um)}]
        set by [expr {int($y / $bucket_um)}]
        set nearest 1e9
        for {set i [expr {$bx - 2}]} {$i <= $bx + 2} {incr i} {
            for {set j [expr {$by - 2}]} {$j <= $by + 2} {incr j} {
                if {![dict exists $buckets $i,$j]} {
                    continue
                }
                foreach centre [dict get $buckets $i,$j] {
                    lassign $centre cx cy
                    set distance [expr {hypot($x - $cx, $y - $cy)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
        }
        if {$nearest + $slack > $reach_limit} {
            incr beyond
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list $x $y]
        }
    }
}
set worst [expr {$worst + $slack}]
result spare_reach [expr {[dict size $clusters] > 0 && $worst <= $reach_limit}] \
    [format "worst point (%.0f, %.0f) is %.1f um from a cluster, %d of %d grid points beyond %.0f um" \
        {*}$worst_point $worst $beyond $points $reach_limit]

# ======================================================================
# Verdict
# ======================================================================

if {$failures > 0} {
    puts "SPARE CHECK FAILED: $failures targets missed on $database"
    exit 1
}
puts "SPARE CHECK PASSED on $database"
