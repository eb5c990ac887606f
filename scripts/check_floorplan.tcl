# ======================================================================
# check_floorplan.tcl
# Floorplan and scan targets held against a database
# ======================================================================

# openroad -exit scripts/check_floorplan.tcl, with CHECK_DB naming the
# database (default build/flow/place.odb). Exits 1 if any target is missed.

source [file join [file dirname [info script]] .. flow settings.tcl]

if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
} else {
    set database $build_dir/place.odb
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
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

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ======================================================================
# Outline and utilization
# ======================================================================

set ratio [expr {$die_width / $die_height}]
result aspect_ratio [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "%.0f x %.0f um, %.3f:1 against %.1f:1" $die_width $die_height $ratio $aspect_ratio]

set macros     {}
set cell_area  0.0
set macro_area 0.0
set halo_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [um [$master getWidth]]
    set height [um [$master getHeight]]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $width * $height}]
        set halo_area  [expr {$halo_area + 2 * $macro_halo * ($width + $height) + 4 * $macro_halo * $macro_halo}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
# The routing channel beside the buffer block counts as halo: every hard
# placement blockage other than the keep-out
set channel_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] >= $core_x1 - $keepout_size - 0.01 && [um [$box yMin]] >= $core_y1 - $keepout_size - 0.01} {
        continue
    }
    set x0 [expr {max([um [$box xMin]], $core_x0)}]
    set x1 [expr {min([um [$box xMax]], $core_x1)}]
    set y0 [expr {max([um [$box yMin]], $core_y0)}]
    set y1 [expr {min([um [$box yMax]], $core_y1)}]
    set channel_area [expr {$channel_area + max(0, $x1 - $x0) * max(0, $y1 - $y0)}]
}
set free_area   [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area - $halo_area - $channel_area - $keepout_size * $keepout_size}]
set utilization [expr {$cell_area / $free_area}]

# The floorplan holds the starting utilization; repair may add up to ten points by placement
set placed_cells 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        incr placed_cells
    }
}
if {$placed_cells == 0} {
    result utilization [expr {abs($utilization - $target_utilization) <= 0.01}] \
        [format "%.1f%% of the free core against %.0f%% at the floorplan" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
    result utilization [expr {$utilization <= $target_utilization + 0.10}] \
        [format "%.1f%% of the free core, at most %.0f%% once placed" [expr {100 * $utilization}] [expr {100 * ($target_utilization + 0.10)}]]
}

# ======================================================================
# Macros
# ======================================================================

# Intended orientation of each macro. R0 leaves the pin edge facing south and MX facing north.
set orientation_plan {
    u_fft.fft_d128.u_macro   MX
    u_fft.fft_d64.u_macro    MX
    u_fft.fft_d32.u_macro    MX
    u_buffer.buf_0.u_macro   MX
    u_buffer.buf_1.u_macro   MX
    u_buffer.buf_2.u_macro   R0
    u_buffer.buf_3.u_macro   R0
    u_buffer.buf_4.u_macro   MX
    u_buffer.buf_5.u_macro   MX
    u_buffer.buf_6.u_macro   R0
    u_buffer.buf_7.u_macro   R0
    u_power.power_0.u_macro  MX
    u_power.power_1.u_macro  R0
    u_alloc.map_0.u_macro    R0
    u_alloc.map_1.u_macro    R0
}

set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    dict set boxes $name [list $x0 $y0 $x1 $y1]

    set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result "macro_legal" [expr {$inside && $on_grid && $fixed}] \
        [format "%s at (%.2f, %.2f), %s" $name $x0 $y0 [$inst getPlacementStatus]]

    if {[dict exists $orientation_plan $name]} {
        set wanted [dict get $orientation_plan $name]
        result macro_orientation [expr {[$inst getOrient] eq $wanted}] "$name [$inst getOrient], planned $wanted"
    } else {
        result macro_orientation 0 "$name is not in the arrangement"
    }
}
result macro_count [expr {[llength $macros] == [dict size $orientation_plan]}] \
    "[llength $macros] macros, [dict size $orientation_plan] planned"

# Distance from one macro edge to the next obstacle above or below it, within its own x span
proc gap {name direction} {
    global boxes core_y0 core_y1
    lassign [dict get $boxes $name] x0 y0 x1 y1
    if {$direction eq "north"} {
        set nearest [expr {$core_y1 - $y1}]
    } else {
        set nearest [expr {$y0 - $core_y0}]
    }
    dict for {other box} $boxes {
        lassign $box ox0 oy0 ox1 oy1
        if {$other eq $name || $ox1 <= $x0 || $ox0 >= $x1} {
            continue
        }
        if {$direction eq "north" && $oy0 >= $y1} {
            set nearest [expr {min($nearest, $oy0 - $y1)}]
        }
        if {$direction eq "south" && $oy1 <= $y0} {
            set nearest [expr {min($nearest, $y0 - $oy1)}]
        }
    }
    return $nearest
}

# Pin channels and back channels. A back edge that faces the core edge may
# stand flush only where a spare cluster in the first rows of the pin channel
# reaches across the macro, and needs a strip of rows behind its halo otherwise.
set edge_strip [expr {$macro_halo + $edge_strip_rows * $row_height}]
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] eq "MX"} {
        lassign {north south} pin_side back_side
    } else {
        lassign {south north} pin_side back_side
    }
    set pin_gap  [gap $name $pin_side]
    set back_gap [gap $name $back_side]
    result pin_channel [expr {$pin_gap >= $pin_channel_min}] \
        [format "%s faces %s over %.1f um, at least %.0f" $name $pin_side $pin_gap $pin_channel_min]
    lassign [dict get $boxes $name] x0 y0 x1 y1
    if {$back_side eq "north"} {
        set edge_gap [expr {$core_y1 - $y1}]
    } else {
        set edge_gap [expr {$y0 - $core_y0}]
    }
    set reach_across [expr {$y1 - $y0 + $macro_halo <= $spare_reach - 2 * $row_height}]
    if {abs($back_gap - $edge_gap) >= 0.01} {
        set back_ok [expr {$back_gap >= $back_channel_min - 0.01}]
        set rule [format "at least %.0f" $back_channel_min]
    } elseif {$reach_across} {
        set back_ok [expr {$back_gap < $row_height || $back_gap >= $edge_strip - 0.01}]
        set rule [format "flush or at least %.2f" $edge_strip]
    } else {
        set back_ok [expr {$back_gap >= $edge_strip - 0.01}]
        set rule [format "at least %.2f, since the macro is too tall to reach across" $edge_strip]
    }
    result back_channel $back_ok [format "%s backs %s onto %.1f um, %s" $name $back_side $back_gap $rule]
}

# Macros overlap nothing, halos included, side by side or stacked
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        lassign [dict get $boxes [lindex $names $i]] ax0 ay0 ax1 ay1
        lassign [dict get $boxes [lindex $names $j]] bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {max($dx, $dy) < 2 * $macro_halo - 0.01} {
            result macro_halo 0 [format "%s and %s are %.1f um apart" [lindex $names $i] [lindex $names $j] [expr {max($dx, $dy)}]]
        }
    }
}

# ======================================================================
# Keep-out
# ======================================================================

set keepout_x0 [expr {$core_x1 - $keepout_size}]
set keepout_y0 [expr {$core_y1 - $keepout_size}]

proc covers {box} {
    global keepout_x0 keepout_y0 core_x1 core_y1
    return [expr {[um [$box xMin]] <= $keepout_x0 + 0.01 && [um [$box yMin]] <= $keepout_y0 + 0.01 &&
                  [um [$box xMax]] >= $core_x1 - 0.01 && [um [$box yMax]] >= $core_y1 - 0.01}]
}

proc overlaps_keepout {x0 y0 x1 y1} {
    global keepout_x0 keepout_y0 core_x1 core_y1
    return [expr {$x1 > $keepout_x0 + 0.01 && $y1 > $keepout_y0 + 0.01}]
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox]] && ![$blockage isSoft]} {
        set placement_blocked 1
    }
}
result keepout_placement $placement_blocked "hard placement blockage over the north-east $keepout_size um square"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
    if {[covers [$obstruction getBBox]]} {
        lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
    }
}
foreach layer_name $keepout_layers {
    result keepout_routing [expr {$layer_name in $blocked_layers}] "$layer_name obstruction over the keep-out"
}

set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [overlaps_keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps_keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        lappend intruders [$row getName]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer_name [[$wire getTechLayer] getName]
            if {$layer_name in $keepout_layers && [overlaps_keepout [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]} {
                lappend intruders "[$net getName] on $layer_name"
            }
        }
    }
}
result keepout_empty [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells, rows or grid shapes in the keep-out [lrange $intruders 0 2]"

# No buffer macro lies within spare-cell reach of the keep-out
dict for {name box} $boxes {
    if {![string match u_buffer.* $name]} {
        continue
    }
    lassign $box x0 y0 x1 y1
    set distance [expr {max($keepout_x0 - $x1, $keepout_y0 - $y1, 0)}]
    result keepout_neighbour [expr {$distance >= 150.0}] [format "%s is %.1f um from the keep-out" $name $distance]
}

# ======================================================================
# Ports
# ======================================================================

proc side_of {box} {
    global die_width die_height
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {$x0 < 0.01} { return west }
    if {$x1 > $die_width - 0.01} { return east }
    if {$y0 < 0.01} { return south }
    if {$y1 > $die_height - 0.01} { return north }
    return inside
}

set south_row_east 0.0
dict for {name box} $boxes {
    if {[string match u_fft.* $name]} {
        set south_row_east [expr {max($south_row_east, [lindex $box 2])}]
    }
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    if {[string match smp_* $name]} {
        set wanted west
    } elseif {[string match code_* $name]} {
        set wanted east
    } else {
        set wanted south
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set side  [side_of $box]
            set layer [[$box getTechLayer] getName]
            set ok [expr {$side eq $wanted && $layer in {Metal2 Metal3 Metal4 Metal5}}]
            if {$wanted eq "south" && [um [$box xMin]] < $south_row_east} {
                set ok 0
            }
            if {!$ok} {
                lappend misplaced "$name ($side, $layer)"
            }
        }
    }
}
result pin_sides [expr {$signal_pins > 0 && [llength $misplaced] == 0}] \
    "$signal_pins signal ports, [llength $misplaced] off their edge [lrange $misplaced 0 3]"

# Supply pins on TopMetal1 at mid-height, VDD and VSS side by side within 5 um
# of the planned fractions of the width
foreach net_name [list $power_net $ground_net] {
    set bterm [$block findBTerm $net_name]
    set centres {}
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set mid_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
                if {[[$box getTechLayer] getName] eq "TopMetal1" && abs($mid_y - $die_height / 2) < 1.0} {
                    lappend centres [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
                }
            }
        }
    }
    set found 0
    foreach fraction $supply_pin_fractions {
        foreach centre $centres {
            if {abs($centre - $fraction * $die_width) <= $supply_pin_gap / 2 + $strap_tm1_width + 5.0} {
                incr found
                break
            }
        }
    }
    result supply_pins [expr {$found == [llength $supply_pin_fractions]}] \
        "$net_name has $found of [llength $supply_pin_fractions] TopMetal1 pins at mid-height"
}

# ======================================================================
# Supplies and layers
# ======================================================================

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_connected [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their net [lrange $loose 0 2]"

set layer_faults {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend layer_faults [$net getName]
            }
        }
    }
}
result layers [expr {[llength [lsort -unique $layer_faults]] == 0 && $signal_layer_min eq "Metal2" && $signal_layer_max eq "Metal5"}] \
    "signals on $signal_layer_min to $signal_layer_max, [llength [lsort -unique $layer_faults]] nets drawn on TopMetal2"

# ======================================================================
# Scan
# ======================================================================

# Spare cells stay off the chains and are judged by the spare-cell check
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match sg13g2_sdf* $master_name]} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* $master_name]} {
        incr plain_flops
    }
}
result scan_replaced [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, $plain_flops plain flops"

# Clock port of a flop or latch, through buffers, inverters and clock gates,
# with the number of inversions, so that a gated clock counts as its master
proc clock_domain {inst pin_name} {
    set iterm    [$inst findITerm $pin_name]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        if {[llength [$net getBTerms]] > 0} {
            return "[[lindex [$net getBTerms] 0] getName]/$inverted"
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set master_name [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master_name]} {
            set inverted [expr {!$inverted}]
            set iterm [$driver findITerm A]
        } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
            set iterm [$driver findITerm A]
        } elseif {[string match sg13g2_*lgcp_* $master_name]} {
            set iterm [$driver findITerm CLK]
        } else {
            return none
        }
    }
    return none
}

# Next element of a chain from a net, through buffers: a scan input, a
# lockup latch or the chain's output port
proc chain_next {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set master_name [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                return [list flop $inst]
            }
            if {$pin eq "D" && [string match sg13g2_dl* $master_name]} {
                return [list latch $inst]
            }
            if {$pin eq "A" && ([string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name])} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return [list end {}]
}

# A flop has a reset when its RESET_B pin leads back, through buffers and
# inverters, to anything but a tie cell
proc has_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    for {set depth 0} {$iterm ne "NULL" && $depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master_name [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master_name]} {
            return 0
        }
        if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} {
            return 1
        }
        set iterm [$driver findITerm A]
    }
    return 0
}

# Each chain is traced from its scan_in port. A chain must end at the
# scan_out port of its own number, change clock only through a lockup latch,
# and not end on the first stage of a synchronizer. Its last element must be
# a flop with a reset, so that scan_out is known after reset in operation.
set unstitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        incr unstitched
    }
}
if {$unstitched == [llength $scan_flops]} {
    puts "NOTE  scan_chains            not stitched yet, so chain count and balance are not judged"
} else {
    set lengths      {}
    set on_chain     0
    set chain_ends   0
    set unlatched    {}
    set latches      0
    set end_faults   {}
    set reset_faults {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set length 0
        set last_domain {}
        set last_flop {}
        set last_kind {}
        set latched 0
        set step [list start {}]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            set step [chain_next $net]
            lassign $step kind element
            if {$kind in {flop latch}} {
                set last_kind $kind
            }
            if {$kind eq "flop"} {
                set domain [clock_domain $element CLK]
                if {$last_domain ne {} && $domain ne $last_domain && !$latched && [string range $domain 0 end-2] ne [string range $last_domain 0 end-2]} {
                    lappend unlatched "[$element getName] ($last_domain to $domain)"
                }
                set last_domain $domain
                set last_flop $element
                set latched 0
                incr length
                set net [[$element findITerm Q] getNet]
            } elseif {$kind eq "latch"} {
                set latched 1
                incr latches
                set net [[$element findITerm Q] getNet]
            } else {
                break
            }
        }
        lappend lengths $length
        incr on_chain $length
        if {$kind eq "port" && $element eq "scan_out\[$chain\]"} {
            incr chain_ends
        }
        if {$last_flop ne {} && [regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])?_reg$} [$last_flop getName]]} {
            lappend end_faults "chain $chain ends on [$last_flop getName]"
        }
        if {$last_kind eq "latch"} {
            lappend reset_faults "chain $chain ends on a lockup latch"
        } elseif {$last_flop ne {} && ![has_reset $last_flop]} {
            lappend reset_faults "chain $chain ends on [$last_flop getName]"
        }
    }
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result scan_chains [expr {$chain_ends == $scan_chain_count && $shortest > 0 && ($longest - $shortest) <= 0.05 * $longest}] \
        "$chain_ends of $scan_chain_count chains reach their scan_out, $shortest to $longest flops, at most 5% apart"
    result scan_coverage [expr {$unstitched == 0 && $on_chain == [llength $scan_flops]}] \
        "$on_chain of [llength $scan_flops] scan flops on a chain, $unstitched unstitched"
    result scan_lockup [expr {[llength $unlatched] == 0}] \
        "$latches lockup latches, [llength $unlatched] clock changes without one [lrange $unlatched 0 2]"
    result scan_chain_ends [expr {[llength $end_faults] == 0}] \
        "[llength $end_faults] chains end on a synchronizer first stage [lrange $end_faults 0 2]"
    result scan_end_reset [expr {[llength $reset_faults] == 0}] \
        "[llength $reset_faults] chains end on an element without reset [lrange $reset_faults 0 2]"
}

# ======================================================================
# Verdict
# ======================================================================

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAILED: $failures targets missed on $database"
    exit 1
}
puts "FLOORPLAN CHECK PASSED on $database"
