# ======================================================================
# check_abstract.tcl
# The LEF abstract leaves the keep-out open
# ======================================================================

# openroad -exit scripts/check_abstract.tcl, with CHECK_LEF naming the
# abstract (default build/flow/views/tbaq.lef) and CHECK_DB the database
# that it was written from (default build/flow/final.odb). Exits 1 if any
# target is missed.

source [file join [file dirname [info script]] .. flow settings.tcl]

if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
} else {
    set database $build_dir/final.odb
}
read_db $database

if {[info exists ::env(CHECK_LEF)]} {
    set abstract $::env(CHECK_LEF)
} else {
    set abstract $build_dir/views/tbaq.lef
}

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

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die_width  [um [[$block getDieArea] xMax]]
set die_height [um [[$block getDieArea] yMax]]
set keepout_x0 [expr {[um [[$block getCoreArea] xMax]] - $keepout_size}]
set keepout_y0 [expr {[um [[$block getCoreArea] yMax]] - $keepout_size}]

# ======================================================================
# Shapes of the abstract
# ======================================================================

# Each pin and obstruction shape of the macro as {owner layer x0 y0 x1 y1},
# and each via placed in a pin or obstruction as {owner via x y}. The
# definitions of the block's vias ahead of the macro have no owner.
set file [open $abstract]
set shapes {}
set vias   {}
set size   {0 0}
set owner  {}
set layer  {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set owner "pin $name"
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set owner OBS
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] || $owner eq ""} {
        continue
    } elseif {[regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend shapes [list $owner $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*POLYGON\s+([^;]*);} $line -> points]} {
        set xs {}
        set ys {}
        foreach {x y} $points {
            lappend xs $x
            lappend ys $y
        }
        lappend shapes [list $owner $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                                            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    } elseif {[regexp {^\s*VIA\s+(?:MASK\s+\S+\s+)?(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x y name]} {
        lappend vias [list $owner $name $x $y]
    }
}
close $file

lassign $size width height
result abstract_size [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01}] \
    [format "%.2f by %.2f um against the die's %.2f by %.2f um" $width $height $die_width $die_height]

# ======================================================================
# Keep-out
# ======================================================================

# A shape may abut the keep-out but not reach into it. A via inside it
# counts whatever its layers.
set intruders {}
foreach shape $shapes {
    lassign $shape owner layer x0 y0 x1 y1
    if {$layer in $keepout_layers && $x1 > $keepout_x0 + 0.001 && $y1 > $keepout_y0 + 0.001} {
        lappend intruders "$owner $layer $x0 $y0 $x1 $y1"
    }
}
foreach via $vias {
    lassign $via owner name x y
    if {$x > $keepout_x0 && $y > $keepout_y0} {
        lappend intruders "$owner via $name at $x $y"
    }
}
result keepout_abstract [expr {[llength $intruders] == 0}] \
    [format "%d pin or obstruction shapes on Metal1 to Metal5 in the keep-out from (%.2f, %.2f) %s" \
        [llength $intruders] $keepout_x0 $keepout_y0 [lrange $intruders 0 2]]

# ======================================================================
# Obstructions over the rest of the block
# ======================================================================

# Sample points on a 10 um grid outside the keep-out must each lie in an
# obstruction of every layer from Metal1 to Metal5
set step 10.0
foreach layer_name $keepout_layers {
    set boxes {}
    foreach shape $shapes {
        lassign $shape owner layer x0 y0 x1 y1
        if {$owner eq "OBS" && $layer eq $layer_name} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    set points 0
    set open   {}
    for {set x [expr {$step / 2}]} {$x < $die_width} {set x [expr {$x + $step}]} {
        for {set y [expr {$step / 2}]} {$y < $die_height} {set y [expr {$y + $step}]} {
            if {$x > $keepout_x0 && $y > $keepout_y0} {
                continue
            }
            incr points
            set covered 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend open [format "(%.0f, %.0f)" $x $y]
            }
        }
    }
    result abstract_blocked [expr {[llength $open] == 0}] \
        "$layer_name obstructed at [expr {$points - [llength $open]}] of $points points outside the keep-out [lrange $open 0 2]"
}

# ======================================================================
# Verdict
# ======================================================================

if {$failures > 0} {
    puts "ABSTRACT CHECK FAILED: $failures targets missed on $abstract"
    exit 1
}
puts "ABSTRACT CHECK PASSED on $abstract"
