# ======================================================================
# stitch.tcl
# Scan chains stitched by location with lockup latches
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage place
routing_setup
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------

# The clock pin is traced back through buffers, inverters and clock gates to
# its port, so that a gated clock belongs to its master. An odd number of
# inverters marks a falling-edge flop.
proc clock_domain {inst} {
    set iterm    [$inst findITerm CLK]
    set inverted 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName] has an unconnected clock pin"
        }
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $inverted]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            error "The clock of [$inst getName] has no driver"
        }
        set cell        [$driver getInst]
        set master_name [[$cell getMaster] getName]
        if {[string match sg13g2_inv_* $master_name]} {
            set inverted [expr {!$inverted}]
            set iterm [$cell findITerm A]
        } elseif {[string match sg13g2_buf_* $master_name]} {
            set iterm [$cell findITerm A]
        } elseif {[string match sg13g2_*lgcp_* $master_name]} {
            set iterm [$cell findITerm CLK]
        } else {
            error "The clock of [$inst getName] passes a $master_name"
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_domain $inst] clock inverted
    lassign [$inst getLocation] x y
    lappend flops [list $inst $clock $inverted [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set flop_count [llength $flops]
puts "Scan flops: $flop_count"

# ----------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------

# Each chain takes an upright strip of the core holding an equal share of the
# flops. The strips are handed to the chains in the order of their scan_in
# ports along the south edge.
set ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend ports [list $chain [$box xMin]]
}
set port_order {}
foreach entry [lsort -integer -index 1 $ports] {
    lappend port_order [lindex $entry 0]
}

set by_x       [lsort -real -index 3 $flops]
set base_share [expr {$flop_count / $scan_chain_count}]
set remainder  [expr {$flop_count % $scan_chain_count}]
set first      0
foreach chain $port_order {
    set share [expr {$base_share + ([lsearch $port_order $chain] < $remainder ? 1 : 0)}]
    set strip($chain) [lrange $by_x $first [expr {$first + $share - 1}]]
    incr first $share
}

# Within a strip the chain runs north up its west half and south down its
# east half, in bands of this height crossed alternately east and west, so
# that it starts and ends near the south edge.
set band_height 20.0

proc serpentine_order {members} {
    global band_height
    set xs {}
    foreach member $members {
        lappend xs [lindex $member 3]
    }
    set sorted [lsort -real $xs]
    set split  [lindex $sorted [expr {[llength $sorted] / 2}]]
    set keyed {}
    foreach member $members {
        lassign $member inst clock inverted x y
        set band [expr {int(floor($y / $band_height))}]
        if {$x < $split} {
            set half 0
            set along [expr {$band % 2 == 0 ? $x : -$x}]
        } else {
            set half 1
            set band [expr {100000 - $band}]
            set along [expr {$band % 2 == 0 ? -$x : $x}]
        }
        lappend keyed [list $half $band $along $member]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# Flops of one clock stay together in a chain, in this order, so that a chain
# changes clock port at most twice. The falling-edge TAP flop leads, because
# a falling edge followed by a rising edge of one clock shifts cleanly.
set domain_order {{tck 1} {tck 0} {hclk 0} {clk 0}}

# The first stage of a synchronizer must not end a chain or a clock group,
# since its output may be metastable in operation
proc first_stage {inst} {
    return [regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])?_reg$} [$inst getName]]
}

proc move_off_end {group} {
    set last [expr {[llength $group] - 1}]
    if {$last < 1 || ![first_stage [lindex $group $last 0]]} {
        return $group
    }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $group $index 0]]} {
            set swap  [lindex $group $index]
            set group [lreplace $group $index $index [lindex $group $last]]
            return [lreplace $group $last $last $swap]
        }
    }
    error "A clock group of a chain holds only synchronizer first stages"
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

# The last flop of a chain drives its scan_out port, which must be known
# after reset in operation
proc end_candidate {member} {
    set inst [lindex $member 0]
    return [expr {[has_reset $inst] && ![first_stage $inst]}]
}

proc distance {first second} {
    return [expr {abs([lindex $first 3] - [lindex $second 3]) + abs([lindex $first 4] - [lindex $second 4])}]
}

proc last_domain {members} {
    global domain_order
    set present {}
    foreach member $members {
        lappend present [lrange $member 1 2]
    }
    set last {}
    foreach domain $domain_order {
        if {$domain in $present} {
            set last $domain
        }
    }
    return $last
}

proc end_candidates {members domain} {
    set count 0
    foreach member $members {
        if {[lrange $member 1 2] eq $domain && [end_candidate $member]} {
            incr count
        }
    }
    return $count
}

# The candidate nearest to the last flop of the last clock group moves to
# the end, so that the order elsewhere stays as placed
proc move_reset_to_end {group} {
    set end      [lindex $group end]
    set chosen   -1
    set shortest 0.0
    for {set index 0} {$index < [llength $group]} {incr index} {
        set member [lindex $group $index]
        if {[end_candidate $member] && ($chosen < 0 || [distance $member $end] < $shortest)} {
            set chosen   $index
            set shortest [distance $member $end]
        }
    }
    if {$chosen < 0} {
        error "The last clock group of a chain holds no flop with a reset"
    }
    set member [lindex $group $chosen]
    set group  [lreplace $group $chosen $chosen]
    lappend group $member
    return $group
}

# A strip without a candidate in its last clock group takes the candidate of
# another strip nearest to its chain's end, and gives back its own flop of
# that clock nearest to it, so that every chain keeps its length
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set domain [last_domain $strip($chain)]
    if {[end_candidates $strip($chain) $domain] > 0} {
        continue
    }
    foreach member [serpentine_order $strip($chain)] {
        if {[lrange $member 1 2] eq $domain} {
            set end $member
        }
    }

    set given {}
    for {set donor 0} {$donor < $scan_chain_count} {incr donor} {
        set spare [end_candidates $strip($donor) $domain]
        if {[last_domain $strip($donor)] eq $domain} {
            incr spare -1
        }
        if {$donor == $chain || $spare < 1} {
            continue
        }
        foreach member $strip($donor) {
            if {[lrange $member 1 2] eq $domain && [end_candidate $member] &&
                ($given eq {} || [distance $member $end] < [distance $given $end])} {
                set given      $member
                set given_from $donor
            }
        }
    }
    if {$given eq {}} {
        error "No strip has a flop with a reset to spare for chain $chain"
    }

    set taken {}
    foreach member $strip($chain) {
        if {[lrange $member 1 2] eq $domain && ($taken eq {} || [distance $member $given] < [distance $taken $given])} {
            set taken $member
        }
    }
    set index [lsearch -exact $strip($given_from) $given]
    set strip($given_from) [lreplace $strip($given_from) $index $index $taken]
    set index [lsearch -exact $strip($chain) $taken]
    set strip($chain) [lreplace $strip($chain) $index $index $given]
    puts [format "Chain %d takes %s from chain %d for %s, %.1f um from its end" $chain \
        [[lindex $given 0] getName] $given_from [[lindex $taken 0] getName] [distance $given $end]]
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set ordered [serpentine_order $strip($chain)]
    set groups {}
    foreach domain $domain_order {
        set group {}
        foreach member $ordered {
            if {[lrange $member 1 2] eq $domain} {
                lappend group $member
            }
        }
        if {[llength $group] > 0} {
            lappend groups [move_off_end $group]
        }
    }
    lset groups end [move_reset_to_end [lindex $groups end]]
    set chain_groups($chain) $groups
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set tie_master   [[ord::get_db] findMaster [lindex $tie_high 0]]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]

proc output_net {inst pin_name} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_$pin_name"]
        $iterm connect $net
    }
    return $net
}

proc connect_scan_input {inst pin_name net} {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# A lockup latch is transparent while the clock of the group before it is
# low, so that the next group, clocked later in shift, still sees the last
# bit. The two edges of one clock need none.
set latches 0
proc lockup_latch {chain previous} {
    global block latch_master tie_master tie_high latches
    set flop [lindex $previous 0]
    set name "scan_lockup_${chain}_$latches"
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
    set tie_net [odb::dbNet_create $block "${name}_reset"]
    [$tie findITerm [lindex $tie_high 1]] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect [output_net $flop Q]
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    lassign [$flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr latches
    return [output_net $latch Q]
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-8s %-8s %-8s %-10s %s %s" chain flops latches clocks scan_in first_flop last_flop]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set chain_latches 0
    set clocks {}
    set previous {}
    foreach group $chain_groups($chain) {
        if {$previous ne {} && [lindex $previous 1] ne [lindex $group 0 1]} {
            set net [lockup_latch $chain $previous]
            incr chain_latches
        }
        foreach member $group {
            set flop [lindex $member 0]
            connect_scan_input $flop SCD $net
            set net [output_net $flop Q]
            incr length
            set previous $member
        }
        lappend clocks [join [lrange [lindex $group 0] 1 2] /]
    }

    # The scan_out port buffer takes the last flop in place of its tie
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer "NULL"
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq "NULL"} {
        odb::dbNet_destroy $port_net
        [$block findBTerm "scan_out\[$chain\]"] connect $net
    } else {
        set input [$port_buffer findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    puts $report [format "%-6d %-8d %-8d %-8s %-10s %s %s" $chain $length $chain_latches [join $clocks ,] \
        [format %.0f [expr {[lindex [lsearch -index 0 -inline $ports $chain] 1] / double($dbu)}]] \
        [[lindex $chain_groups($chain) 0 0 0] getName] [[lindex $chain_groups($chain) end end 0] getName]]
}
close $report
puts [read [set handle [open $report_dir/scan_chains.txt]]][close $handle]
puts "Lockup latches: $latches"

# ----------------------------------------------------------------------
# Legalization and repair of the new port links
# ----------------------------------------------------------------------

# The scan ports are held constant in the functional constraints, which
# would hide the long links from the south edge to each strip from repair
unset_case_analysis [get_ports {scan_in[*]}]
unset_case_analysis [get_ports scan_en]

global_connect
detailed_placement
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement
check_placement -verbose

global_connect
save_stage stitch
