# ======================================================================
# eco.tcl
# Timing ECO on the routed database
# ======================================================================
#
# The last slew, capacitance, fanout and hold misses after detailed routing
# are repaired with the routed wires of every other net kept. ECO_PASS
# names the pass:
#
#   slew  from droute to eco_slew. Input ports that switch and meet logic
#         get a buffer of their own. A driver over the fanout limit keeps
#         its nearest loads and a buffer drives the rest (antenna diodes
#         are no load). Each net whose driver or load breaks its slew or
#         capacitance limit gets a buffer: beside a macro input that
#         breaks its own pin limit, driving those pins alone, and
#         otherwise beside the driver, driving every load. An endpoint
#         that misses setup at the slow corner gets a buffer after the
#         slowest edge on its worst path, and the misses left get their
#         gates upsized.
#   hold  from eco_slew to eco. Each endpoint that misses hold at either
#         corner gets delay cells in front of it, one at a time, until it
#         meets hold with margin; a cell that would leave less than the
#         setup margin, or finds no room, is taken out again and a pin
#         further up the endpoint's worst hold path is tried instead
#         (upstream_target); the miss is reported where none serves.
#   all   from droute to eco: both, in one session and one detailed route.
#   antenna  no repair of its own: the antenna diodes and the nets of the
#         last violation report, which every pass handles, alone, in
#         rounds until no gate pin is over its ratio on its own routes.
#
# ECO_FROM and ECO_TO, when given, name the databases that a pass reads and
# writes instead. The flow runs "all" twice, from droute to eco_1 and from
# eco_1 to eco_2, and then "antenna" from eco_2 to eco: the second pass
# made _11134_ in signoff_10 for four inputs of u_fft.fft_d32.u_macro, and
# its new route read an antenna ratio of 559.12 against 200 at sign-off,
# where no later pass had checked it (runs/signoff_9.rst, Section 8). The
# first pass's detailed route gives its changed nets new
# wires, and signoff_4's final database held slew, capacitance and antenna
# misses on nets that its single pass had routed again or made (18 antenna
# nets, 15 of them not in the pass's own antenna report;
# u_gather_buf_1.gathered[31]_reg/Q at 0.68 pF after the pass, where the
# detailed route had left it within its limit). The second pass repairs
# those from the first pass's extraction. A second pass on signoff_4's ECO
# database (eco_3, runs/signoff_7.rst) took the flow's extracted setup from
# -3.190 to -0.912 ns, the pins over their slew or capacitance limit from
# 39 to 2 and the nets over an antenna ratio from 18 to 6. New cells take
# the name of the database that the pass writes, so that the passes' names
# differ.
#
# Each pass reads the parasitics that the stage before it extracted and
# wrote, since timing in the session that extracts differs from the written
# file read back (groute_49's route). In "all", hold is repaired after the
# slew buffers went in, with no parasitics on the nets that they made: a
# net without parasitics is faster than routed, which can only hide setup
# and show more hold, so the hold repair errs towards more delay. The slew
# pass's detailed route on groute_53's route ran for over half an hour, so
# the flow routes once (runs/droute_3.rst).
#
# Every new cell takes the place of decap and fill cells in the row nearest
# its target, so that no placed cell moves; the gap that is left is filled
# again in final.tcl. The nets that changed, and the signal nets in the
# previous detailed route's violation report, lose their wires and are
# routed again by the detailed router, inside the guides that they had
# before the pass with a bridge to each new pin; only the nets that the
# pass made take the global router's incremental guides. The pass then saves its database, extracts it and reports the
# extracted timing. It fails if a new cell finds no room within the search
# distance.

source [file join [file dirname [info script]] load.tcl]

set eco_pass $::env(ECO_PASS)
switch -- $eco_pass {
    slew    { set eco_from droute;   set eco_to eco_slew }
    hold    { set eco_from eco_slew; set eco_to eco }
    all     { set eco_from droute;   set eco_to eco }
    antenna { set eco_from eco;      set eco_to eco_antenna }
    default { error "ECO_PASS must be slew, hold, all or antenna, not $eco_pass" }
}
if {[info exists ::env(ECO_FROM)]} {
    set eco_from $::env(ECO_FROM)
}
if {[info exists ::env(ECO_TO)]} {
    set eco_to $::env(ECO_TO)
}
if {$eco_from eq $eco_to} {
    error "ECO: the pass would write $eco_to over the database that it reads"
}
puts "ECO pass $eco_pass from $eco_from to $eco_to"

load_stage $eco_from
set ::clock_tree_built 1
read_sdc $project_root/constraints/tbaq_func.sdc
routing_setup
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# The functional constraints hold the scan inputs at 0. In shift they
# arrive from 0 ns after the mean clock arrival (constraints/tbaq_shift.sdc),
# and signoff_4 found scan_in[4] to u_fft.fft_d32.b_rdata[24]_reg/SCD 34 ps
# short of hold at the fast corner, so the repairs see them with that
# minimum delay (and a maximum of 0 ns, which leaves their setup slack).
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_in[*]}]
read_corner_spefs $build_dir/$eco_from.spef
source $project_root/flow/report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Margins of the ECO, in ns
set eco_hold_margin  0.03
set eco_setup_margin 0.05
set eco_delay_cell   sg13g2_dlygate4sd3_1
set antenna_cell     sg13g2_antennanp
set eco_max_delays   4
# Stages back along a hold path that upstream_target looks, and a delay
# cell's slow-corner delay that the setup slack there must leave room for
set eco_upstream_depth 6
set eco_delay_slow     0.9
# Farthest a new cell may stand from its target, in um
set eco_search_um    60.0
# Last iteration of the pass's detailed route. ECO_DROUTE_END_ITER sets it
# for a short probe run; the flow leaves it at 64.
set eco_droute_end_iter [expr {[info exists ::env(ECO_DROUTE_END_ITER)] ? $::env(ECO_DROUTE_END_ITER) : 64}]

# ----------------------------------------------------------------------
# Free room: runs of abutting decap and fill cells in each row
# ----------------------------------------------------------------------

# Spacer runs by row: dict y -> list of {x1 x2 orient {insts}}
proc spacer_runs {} {
    set block [ord::get_db_block]
    set by_row [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient] $inst]
    }
    set runs [dict create]
    dict for {y cells} $by_row {
        set cells [lsort -integer -index 0 $cells]
        set row_runs {}
        set current {}
        foreach cell $cells {
            lassign $cell x1 x2 orient inst
            if {[llength $current] > 0 && [lindex $current 1] == $x1} {
                lset current 1 $x2
                lset current 3 [concat [lindex $current 3] [list $inst]]
            } else {
                if {[llength $current] > 0} {
                    lappend row_runs $current
                }
                set current [list $x1 $x2 $orient [list $inst]]
            }
        }
        lappend row_runs $current
        dict set runs $y $row_runs
    }
    return $runs
}

set ::eco_runs [spacer_runs]
set ::eco_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::eco_row_x0     [[[lindex [$block getRows] 0] getBBox] xMin]

# Place an instance in the spacer run nearest to (x, y) in dbu: its spacers
# are destroyed and the run shrinks to what is left on either side.
proc place_in_spacers {inst x y} {
    global eco_search_um dbu
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance [expr {$eco_search_um * $dbu}]
    dict for {row_y row_runs} $::eco_runs {
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $best_distance} {
            continue
        }
        set index 0
        foreach run $row_runs {
            lassign $run x1 x2 orient cells
            if {$x2 - $x1 >= $width} {
                # Leftmost origin on the site grid that fits, nearest the target
                set origin [expr {$x - $width / 2}]
                set origin [expr {max($x1, min($x2 - $width, $origin))}]
                set origin [expr {$::eco_row_x0 + (($origin - $::eco_row_x0 + $::eco_site_width - 1) / $::eco_site_width) * $::eco_site_width}]
                if {$origin + $width > $x2} {
                    set origin [expr {$origin - $::eco_site_width}]
                }
                if {$origin >= $x1} {
                    set distance [expr {$dy + abs($origin + $width / 2 - $x)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $row_y $index $origin $orient]
                    }
                }
            }
            incr index
        }
    }
    if {[llength $best] == 0} {
        error "ECO: no room for [$inst getName] within $eco_search_um um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    lassign $best row_y index origin orient
    set row_runs [dict get $::eco_runs $row_y]
    lassign [lindex $row_runs $index] x1 x2 run_orient cells

    # Spacers under the new cell go; those beside it stay
    set left  {}
    set right {}
    set left_end  $x1
    set right_start $x2
    foreach cell $cells {
        set box [$cell getBBox]
        if {[$box xMax] <= $origin} {
            lappend left $cell
            set left_end [$box xMax]
        } elseif {[$box xMin] >= $origin + $width} {
            if {[llength $right] == 0} {
                set right_start [$box xMin]
            }
            lappend right $cell
        } else {
            odb::dbInst_destroy $cell
        }
    }
    $inst setOrient $orient
    $inst setLocation $origin $row_y
    $inst setPlacementStatus PLACED

    # The run splits; the sites that no spacer covers now are left out of it
    set pieces {}
    if {[llength $left] > 0} {
        lappend pieces [list $x1 $left_end $orient $left]
    }
    if {[llength $right] > 0} {
        lappend pieces [list $right_start $x2 $orient $right]
    }
    set row_runs [lreplace $row_runs $index $index {*}$pieces]
    dict set ::eco_runs $row_y $row_runs
    return [format "(%.2f, %.2f)" [expr {double($origin) / $dbu}] [expr {double($row_y) / $dbu}]]
}

proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [get_full_name $pin] is not an instance pin"
    }
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# A buffer or delay cell between a net and some of its loads, made in the
# database (the resizer's insert_buffer stops in the detailed placer's
# legality check on this database). The timer follows the edits.
proc insert_cell {net_name loads master_name name} {
    set block [ord::get_db_block]
    set net [sta::sta_to_db_net [get_nets $net_name]]
    set master [[ord::get_db] findMaster $master_name]
    if {$net eq "NULL" || $master eq "NULL"} {
        error "ECO: net $net_name or master $master_name not found"
    }
    set inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
        # A load is a timer pin, or a database pin as it stands
        if {[string match *dbITerm* $load]} {
            set iterm $load
        } else {
            set iterm [sta::sta_to_db_pin $load]
        }
        $iterm disconnect
        $iterm connect $new_net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $new_net
        }
    }
    return $inst
}

# Undo insert_cell before the cell is placed
proc remove_cell {inst net_name} {
    set block [ord::get_db_block]
    set net [sta::sta_to_db_net [get_nets $net_name]]
    set new_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set new_net [$iterm getNet]
        }
    }
    foreach iterm [$new_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $new_net
}

# A net by the name that a report gives, escaped or not
proc db_net_named {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    set nets [get_nets -quiet $name]
    if {[llength $nets] == 0} {
        set nets [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $nets] != 1} {
        error "ECO: net $name not found"
    }
    return [sta::sta_to_db_net $nets]
}

set touched_nets [dict create]
proc touch {net_name} {
    dict set ::touched_nets $net_name 1
}

# ----------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------

proc worst_slacks {label} {
    foreach corner {slow fast} {
        puts [format "ECO %s %s: setup %.3f ns, hold %.3f ns" $label $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
}

global_route -start_incremental
worst_slacks before
report_check_types -max_slew -max_capacitance -violators

set eco_count 0
set hold_count 0

# ----------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------

proc violating_pins {} {
    set pins {}
    foreach check {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$check -violators -format end
        set listing [sta::redirect_string_end]
        foreach line [split $listing "\n"] {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
                lappend pins $name
            } elseif {[string match "*VIOLATED*" $line]} {
                error "ECO: unread line in the $check report: $line"
            }
        }
    }
    return [lsort -unique $pins]
}

# Loads of a net that count for its fanout: antenna diodes do not, since
# they switch nothing. The timer counts them, and signoff_10's second pass
# split six nets "over the limit" that the first pass's diodes had taken
# past eight, among them fft_index[10], whose driver then kept seven far
# loads and broke its capacitance limit at sign-off (runs/signoff_9.rst,
# Sections 7 and 8).
proc fanout_loads {net_name} {
    global antenna_cell
    set loads {}
    foreach other [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $other direction] ne "input"} {
            continue
        }
        if {[get_property [get_cells -of_objects $other] ref_name] eq $antenna_cell} {
            continue
        }
        lappend loads $other
    }
    return $loads
}

# Drivers over the fanout limit, from the timer's report, with the loads
# counted again without diodes
proc fanout_violators {} {
    global max_fanout
    sta::redirect_string_begin
    report_check_types -max_fanout -violators -format end
    set listing [sta::redirect_string_end]
    set pins {}
    foreach line [split $listing "\n"] {
        if {[regexp {^(\S+)\s+[0-9]+\s+[0-9]+\s+.*\(VIOLATED\)} $line -> name]} {
            set net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
            set count [llength [fanout_loads $net_name]]
            if {$count > $max_fanout} {
                lappend pins $name
            } else {
                puts "ECO: $name drives $count loads besides antenna diodes, within the fanout limit"
            }
        } elseif {[string match "*VIOLATED*" $line]} {
            error "ECO: unread line in the fanout report: $line"
        }
    }
    return [lsort -unique $pins]
}

if {$eco_pass in {slew all}} {

# A driver over the fanout limit keeps its nearest loads, one fewer than
# the limit, and a buffer at the centre of the others drives them. The
# route stage's removal of rebuffer chains can hand a chain's loads to one
# driver (wire26920 drove 13 on groute_53's route, runs/droute_3.rst).
set split_nets [dict create]
foreach name [fanout_violators] {
    set driver [get_pins $name]
    set net_name [get_full_name [get_nets -of_objects $driver]]
    lassign [pin_location $driver] driver_x driver_y
    set loads {}
    foreach other [fanout_loads $net_name] {
        lassign [pin_location $other] x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $other $x $y]
    }
    set keep [expr {$max_fanout - 1}]
    set far [lrange [lsort -real -decreasing -index 0 $loads] 0 end-$keep]
    if {[llength $far] == 0 || [llength $far] > $max_fanout} {
        error "ECO: $name drives [llength $loads] loads, which one buffer cannot split"
    }
    set sum_x 0
    set sum_y 0
    set far_pins {}
    foreach load $far {
        lassign $load distance pin x y
        incr sum_x $x
        incr sum_y $y
        lappend far_pins $pin
    }
    # The buffer stands by the load nearest the loads' centre, since the
    # centre itself can fall on a macro
    set centre_x [expr {$sum_x / [llength $far]}]
    set centre_y [expr {$sum_y / [llength $far]}]
    set target {}
    foreach load $far {
        lassign $load distance pin x y
        set miss [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$target eq {} || $miss < [lindex $target 0]} {
            set target [list $miss $x $y]
        }
    }
    set buffer_name ${eco_to}_buf_[incr eco_count]
    set inst [insert_cell $net_name $far_pins sg13g2_buf_8 $buffer_name]
    set where [place_in_spacers $inst [lindex $target 1] [lindex $target 2]]
    touch $net_name
    touch ${buffer_name}_net
    dict set split_nets $net_name 1
    puts "ECO buffer $buffer_name (sg13g2_buf_8) on $net_name for [llength $far] of [llength $loads] loads over the fanout limit at $where"
}

# Violations are grouped before any cell goes in: one buffer for each net,
# and one for the violating pins of each macro on a net. A net that was
# split above for fanout is grouped too, since the loads that its driver
# keeps can still break the driver's limits (fft_index[10] in signoff_10:
# 432.4 fF against 300 after the split); the buffer beside its driver then
# drives the kept loads and the fanout buffer.
set groups [dict create]
foreach name [violating_pins] {
    set pin [get_pins $name]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
        dict lappend groups [list $net_name [$inst getName]] $pin
    } else {
        if {[dict exists $split_nets $net_name]} {
            puts "ECO: $name is on $net_name, whose loads were split for fanout; its driver gets a buffer too"
        }
        dict set groups [list $net_name {}] {}
    }
}

dict for {key pins} $groups {
    lassign $key net_name macro
    if {$macro ne ""} {
        # A macro pin's own slew limit: a buffer beside the pins drives them alone
        set loads $pins
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [pin_location $pin] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]
        set cell sg13g2_buf_4
        set reason "[llength $pins] pins of $macro"
    } else {
        set loads {}
        set driver {}
        foreach other [get_pins -of_objects [get_nets $net_name]] {
            if {[get_property $other direction] eq "input"} {
                lappend loads $other
            } else {
                set driver $other
            }
        }
        if {$driver eq ""} {
            error "ECO: net $net_name has no driver pin"
        }
        lassign [pin_location $driver] x y
        set cell sg13g2_buf_8
        set reason "[llength $loads] loads"
    }
    set buffer_name ${eco_to}_buf_[incr eco_count]
    set inst [insert_cell $net_name $loads $cell $buffer_name]
    set where [place_in_spacers $inst $x $y]
    touch $net_name
    touch ${buffer_name}_net
    puts "ECO buffer $buffer_name ($cell) on $net_name for $reason at $where"
}

}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every input port that switches meets a buffer of its own. The place
# stage's buffer_ports passes by the scan inputs, which the functional
# constraints hold at 0, and the stitch stage joins each scan input to the
# first flop of its chain; signoff_10's sign-off found ten of them meeting
# a flop's scan input with no buffer between (electrical, port_buffers). A
# buffer goes in beside the port for every load of its net, unless every
# load is a buffer already.
proc buffer_like {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

if {$eco_pass in {slew all}} {

# Clock ports keep the tree's root buffer
set clock_ports [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [dict exists $clock_ports [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    # Antenna diodes stay on the port's net and are no load
    set loads {}
    set masters {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {$master eq $antenna_cell} {
            continue
        }
        lappend loads $iterm
        lappend masters $master
    }
    if {[llength $loads] == 0} {
        continue
    }
    set unbuffered 0
    foreach iterm $loads {
        if {![buffer_like [$iterm getInst]]} {
            set unbuffered 1
        }
    }
    if {!$unbuffered} {
        continue
    }
    # A port that the functional constraints hold constant, with the scan
    # inputs and the scan enable freed above, switches in no mode (such as
    # test_mode, which drives two multiplexers)
    foreach candidate [list [$bterm getName] [string map {[ \\[ ] \\]} [$bterm getName]]] {
        set port [get_ports -quiet $candidate]
        if {[llength $port] == 1} {
            break
        }
    }
    if {[llength $port] != 1} {
        error "ECO: port [$bterm getName] not found by the timer"
    }
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value ne "X"} {
        puts "ECO: [$bterm getName] is held at $value and meets [join [lsort -unique $masters] {, }] with no buffer"
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net_name [$net getName]
    set buffer_name ${eco_to}_port_[incr eco_count]
    set inst [insert_cell $net_name $loads sg13g2_buf_2 $buffer_name]
    if {[catch {place_in_spacers $inst $x $y} where]} {
        remove_cell $inst $net_name
        incr eco_count -1
        puts "ECO: no room for a port buffer on [$bterm getName] ($where)"
        continue
    }
    touch $net_name
    touch ${buffer_name}_net
    puts "ECO port buffer $buffer_name (sg13g2_buf_2) on [$bterm getName] for [llength $loads] loads ([join [lsort -unique $masters] {, }]) at $where"
}

}

# ----------------------------------------------------------------------
# Timing queries of the setup and hold repairs
# ----------------------------------------------------------------------

proc hold_misses {} {
    global eco_hold_margin
    set ends {}
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $eco_hold_margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
            lappend ends [get_full_name [get_property $path endpoint]]
        }
    }
    return [lsort -unique $ends]
}

proc worst_slack_at {name delay} {
    set worst 1e9
    foreach corner {slow fast} {
        foreach path [find_timing_paths -to [get_pins $name] -path_delay $delay -scenes $corner] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Worst setup slack, over both corners, of the paths through an input pin;
# a delay cell in front of the pin delays every one of them
proc worst_setup_through {name} {
    set worst 1e9
    foreach corner {slow fast} {
        foreach path [find_timing_paths -through [get_pins $name] -path_delay max -scenes $corner \
                          -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# An input pin further up the worst hold path to an endpoint, for a delay
# cell that the endpoint itself cannot take. At a macro data input the
# wrapper's multiplexer joins a short data path and the long BIST select
# (groute_62: u_buffer.buf_7.u_macro/A_DIN[10] at -1.097 ns setup through
# the select, with three delay cells after the multiplexer), and the macro's
# pin edge can leave no room within the search distance (signoff_8, hold
# -0.094 ns there). A cell in front of the multiplexer's data input delays
# only the data branch and stands at the logic's side. Of the input pins on
# the path, up to eco_upstream_depth stages back, ahead of the startpoint,
# of standard cells and not tried yet, the one with the most setup slack
# through it is taken, if that slack exceeds the setup margin by a delay
# cell's slow delay.
proc upstream_target {endpoint tried} {
    global eco_upstream_depth eco_setup_margin eco_delay_slow
    # A path found by one search is gone after the next, so the pins of
    # each corner's worst path are read at once, by name. They run from the
    # endpoint back through the startpoint into the launching clock's tree;
    # the walk ends at the startpoint, so that no clock pin is taken (a
    # first trial chose a leaf buffer of the tree).
    set pins {}
    set worst_slack 1e9
    foreach corner {fast slow} {
        foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes $corner] {
            set slack [get_property $path slack]
            if {$slack >= $worst_slack} {
                continue
            }
            set worst_slack $slack
            set start [get_full_name [get_property $path startpoint]]
            set pins {}
            foreach pin [lrange [[$path path] pins] 1 end] {
                set pin_name [get_full_name $pin]
                if {$pin_name eq $start} {
                    break
                }
                lappend pins $pin_name
            }
        }
    }
    set best ""
    set best_slack [expr {$eco_setup_margin + $eco_delay_slow}]
    set depth 0
    foreach name $pins {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        if {[incr depth] > $eco_upstream_depth} {
            break
        }
        if {$name in $tried} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set slack [worst_setup_through $name]
        if {$slack > $best_slack} {
            set best $name
            set best_slack $slack
        }
    }
    return $best
}

# ----------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------

# An endpoint that misses setup at the slow corner is helped where its
# worst path has a slow edge: the stage on the path with the largest
# output slew over eco_setup_slew gets a buffer beside its driver for
# every load of its net, so that the weak driver sees a short wire and the
# buffer drives the long one. signoff_10's worst path ran through an
# sg13g2_xnor2_1 driving 0.160 pF with 1.51 ns of slew (-0.245 ns at
# sign-off); no larger xnor2 exists in the library. The new net has no
# parasitics until the pass extracts it, so the timer's reading right
# after a buffer is optimistic; the pass's extraction, and the next
# pass's repair, judge it. One buffer goes on a net in a pass, none on a
# net that the pass has changed already, and at most eco_setup_buffers in
# all.
set eco_setup_slew    0.6
set eco_setup_buffers 24

proc setup_misses {} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return [lsort -real -index 1 $ends]
}

# The output pins of standard cells on an endpoint's worst slow path, with
# their slews, read at once by name
proc setup_path_drivers {endpoint} {
    set drivers {}
    foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay max -scenes slow] {
        set start [get_full_name [get_property $path startpoint]]
        foreach pin [[$path path] pins] {
            set pin_name [get_full_name $pin]
            if {[get_property $pin direction] eq "output"} {
                lappend drivers $pin_name
            }
            if {$pin_name eq $start} {
                break
            }
        }
    }
    set result {}
    foreach name $drivers {
        set pin [get_pins $name]
        if {[get_property $pin is_port]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        lappend result [list $name [get_property $pin slew_max]]
    }
    return [lsort -real -decreasing -index 1 $result]
}

set setup_count 0
set size_count  0
if {$eco_pass in {slew all}} {

set buffered_nets [dict create]
foreach miss [setup_misses] {
    lassign $miss endpoint slack_before
    if {[llength [get_ports -quiet $endpoint]] > 0} {
        puts [format "ECO: output port %s misses setup by %.3f ns and is left to its budget" $endpoint $slack_before]
        continue
    }
    if {$setup_count >= $eco_setup_buffers} {
        puts "ECO: setup buffers stop at $eco_setup_buffers; $endpoint ([format %.3f $slack_before] ns) is left"
        continue
    }
    set slack_now [worst_slack_at $endpoint max]
    if {$slack_now >= 0} {
        continue
    }
    set chosen ""
    foreach driver [setup_path_drivers $endpoint] {
        lassign $driver name slew
        if {$slew < $eco_setup_slew} {
            break
        }
        set net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
        # A net that this pass changed already reads its old parasitics:
        # signoff_12's second pass put a setup buffer on buf_gather_1[42]
        # after the slew repair had buffered it, from the detour's 7.2 ns
        if {[dict exists $::touched_nets $net_name]} {
            continue
        }
        if {![dict exists $buffered_nets $net_name]} {
            set chosen [list $name $slew $net_name]
            break
        }
    }
    if {$chosen eq ""} {
        puts [format "ECO: %s misses setup by %.3f ns with no stage over %.2f ns of slew left to buffer" \
            $endpoint $slack_now $eco_setup_slew]
        continue
    }
    lassign $chosen name slew net_name
    set loads {}
    foreach other [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $other direction] eq "input"} {
            lappend loads $other
        }
    }
    lassign [pin_location [get_pins $name]] x y
    set buffer_name ${eco_to}_setup_[incr setup_count]
    set inst [insert_cell $net_name $loads sg13g2_buf_8 $buffer_name]
    dict set buffered_nets $net_name 1
    if {[catch {place_in_spacers $inst $x $y} where]} {
        remove_cell $inst $net_name
        incr setup_count -1
        puts "ECO: no room for a setup buffer after $name ($where)"
        continue
    }
    touch $net_name
    touch ${buffer_name}_net
    puts [format "ECO setup buffer %s (sg13g2_buf_8) on %s after %s (%.3f ns slew, %d loads) for %s at %s: setup %.3f ns before, %.3f ns unextracted after" \
        $buffer_name $net_name $name $slew [llength $loads] $endpoint $where $slack_now [worst_slack_at $endpoint max]]
}

# Setup misses without a slow edge are mended by the resizer's sizeup move
# alone, registers excluded so that no clock net changes. A resized cell
# that has grown takes spacer room like a new cell, and every net on a
# resized cell is routed again. On signoff_16's detailed route, 18 resized
# gates took the worst setup slack from -0.552 to +0.052 ns before
# extraction, on the paths from u_diag.region_select that no buffer
# served (a probe of repair_timing on a copy, runs/signoff_16.rst).
set old_masters [dict create]
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [$inst getMaster]
}
set registers [all_registers]
set_dont_touch $registers
repair_timing -setup -sequence sizeup -skip_pin_swap -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -setup_margin $eco_setup_margin
unset_dont_touch $registers

# Placing a grown cell destroys spacers, so the resized cells are listed
# before any of them moves
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name]} {
        error "ECO: the setup sizing made a cell, $name"
    }
    if {[dict get $old_masters $name] ne [$inst getMaster]} {
        lappend resized $inst
    }
}
foreach inst $resized {
    set name [$inst getName]
    set old [dict get $old_masters $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set where "in place"
    set grown [$inst getMaster]
    if {[$grown getWidth] > [$old getWidth] && [catch {place_in_spacers $inst $x $y} where]} {
        $inst swapMaster $old
        puts "ECO: no room for $name as [$grown getName] ($where), so it keeps its size"
        continue
    }
    incr size_count
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            touch [$net getName]
        }
    }
    puts "ECO size $name from [$old getName] to [$grown getName] $where"
}
worst_slacks "after sizing, changed nets unextracted"

}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

if {$eco_pass in {hold all}} {

foreach name [hold_misses] {
    set pin [get_pins $name]
    if {[get_property $pin is_port]} {
        puts "ECO: hold miss at port $name is left to the port budget"
        continue
    }
    # Delay cells go in front of the endpoint, or of a pin further up its
    # worst hold path once the endpoint can take no more (upstream_target)
    set target $name
    set tried [list $name]
    set added 0
    set attempts 0
    while {$added < $eco_max_delays && [incr attempts] <= 2 * $eco_max_delays} {
        set hold [worst_slack_at $name min]
        if {$hold >= $eco_hold_margin} {
            break
        }
        set target_pin [get_pins $target]
        lassign [pin_location $target_pin] x y
        if {$target eq $name} {
            set setup [worst_slack_at $name max]
        } else {
            set setup [worst_setup_through $target]
        }
        set net_name [get_full_name [get_nets -of_objects $target_pin]]
        set buffer_name ${eco_to}_hold_[incr hold_count]
        set inst [insert_cell $net_name [list $target_pin] $eco_delay_cell $buffer_name]
        if {$target eq $name} {
            set after_setup [worst_slack_at $name max]
        } else {
            set after_setup [worst_setup_through $target]
        }
        set failed ""
        if {$after_setup < $eco_setup_margin && $after_setup < $setup} {
            set failed [format "a delay cell at %s would leave setup slack %.3f ns" $target $after_setup]
        } elseif {[catch {place_in_spacers $inst $x $y} where]} {
            # Delay cells crowd at macro inputs, where the spacer room within
            # the search distance can run out (groute_53's clean-clone route
            # stopped at its 19th delay cell)
            set failed "no room for another delay cell at $target ($where)"
        }
        if {$failed ne ""} {
            remove_cell $inst $net_name
            incr hold_count -1
            set next [upstream_target $name $tried]
            if {$next eq ""} {
                puts "ECO: $failed, and no pin up the hold path of $name can take one"
                break
            }
            puts "ECO: $failed, so $next up the hold path of $name is tried"
            set target $next
            lappend tried $next
            continue
        }
        incr added
        touch $net_name
        touch ${buffer_name}_net
        puts [format "ECO delay %s on %s for %s at %s: hold %.3f ns before, setup %.3f ns after" \
            $buffer_name $target $name $where $hold $after_setup]
    }
    set hold [worst_slack_at $name min]
    if {$hold < 0} {
        puts [format "ECO: %s still misses hold by %.3f ns after %d delay cells" $name $hold $added]
    }
}

}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The detailed route breaks antenna ratios that the repair on the global
# routes had met (59 nets on groute_49's route). A diode goes beside each
# gate pin that check_antennas names under a violated ratio, in the room
# of spacers like every other new cell, and the net is routed again.
# Gate pins under a violated ratio in a check_antennas report: dict pin -> net
proc antenna_pins_in {file} {
    set handle [open $file]
    set antenna_pins [dict create]
    set net_name ""
    set pin_name ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> net_name]} {
            set pin_name ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
        } elseif {[string match "*VIOLATED*" $line]} {
            if {$net_name eq "" || $pin_name eq ""} {
                error "ECO: a violated antenna ratio without its net and pin: $line"
            }
            dict set antenna_pins $pin_name $net_name
        }
    }
    close $handle
    return $antenna_pins
}

set diode_count 0
proc add_diodes {antenna_pins} {
    global block antenna_cell eco_to diode_count
    dict for {pin_name net_name} $antenna_pins {
        set net [db_net_named $net_name]
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] == 0} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        }
        if {[llength $pin] != 1} {
            error "ECO: antenna pin $pin_name not found"
        }
        lassign [pin_location $pin] x y
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] ${eco_to}_diode_[incr diode_count]]
        [$inst findITerm A] connect $net
        if {[catch {place_in_spacers $inst $x $y} where]} {
            # The miss is then left to the final antenna check and sign-off
            odb::dbInst_destroy $inst
            incr diode_count -1
            puts "ECO: no room for a diode at $pin_name ($where)"
            continue
        }
        touch [$net getName]
        puts "ECO diode [$inst getName] on [$net getName] for $pin_name at $where"
    }
}

# Gcell step of the routing grid, from the block's gcell grid
proc gcell_step {} {
    set xs [[[ord::get_db_block] getGCellGrid] getGridX]
    return [expr {[lindex $xs 1] - [lindex $xs 0]}]
}

# A box widened outwards to whole gcells
proc gcell_box {x1 y1 x2 y2} {
    set step [gcell_step]
    set gx1 [expr {($x1 / $step) * $step}]
    set gy1 [expr {($y1 / $step) * $step}]
    set gx2 [expr {(($x2 + $step - 1) / $step) * $step}]
    set gy2 [expr {(($y2 + $step - 1) / $step) * $step}]
    if {$gx2 == $gx1} { incr gx2 $step }
    if {$gy2 == $gy1} { incr gy2 $step }
    return [list $gx1 $gy1 $gx2 $gy2]
}

# A changed net that had guides gets them back in place of the incremental
# route's, and each of its pins that no old guide covers gets a bridge:
# guides over the gcells between the pin and the nearest old guide, on
# Metal1 up to that guide's layer and at least Metal3. A net that the pass
# made has no old guides and keeps the incremental route's.
proc restore_guides {net_name boxes} {
    set net [db_net_named $net_name]
    set tech [[ord::get_db] getTech]
    $net clearGuides
    set count 0
    foreach item $boxes {
        lassign $item layer via_layer x1 y1 x2 y2
        if {$via_layer eq "NULL"} {
            set via_layer $layer
        }
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
        incr count
    }
    set bridges 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set best {}
        set best_distance -1
        foreach item $boxes {
            lassign $item layer via_layer x1 y1 x2 y2
            set cx [expr {max($x1, min($x2, $x))}]
            set cy [expr {max($y1, min($y2, $y))}]
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set best [list $layer $cx $cy]
            }
        }
        if {$best_distance == 0 || [llength $best] == 0} {
            continue
        }
        lassign $best layer cx cy
        set top [$layer getRoutingLevel]
        set bridge [gcell_box [expr {min($x, $cx)}] [expr {min($y, $cy)}] [expr {max($x, $cx)}] [expr {max($y, $cy)}]]
        # As the global router writes them: a guide's via layer is the
        # layer above, and the top guide's its own
        set top [expr {max(3, $top)}]
        for {set level 1} {$level <= $top} {incr level} {
            set bridge_layer [$tech findRoutingLayer $level]
            set via_layer [$tech findRoutingLayer [expr {min($level + 1, $top)}]]
            odb::dbGuide_create $net $bridge_layer $via_layer [odb::new_Rect {*}$bridge] 0
            incr count
        }
        incr bridges
    }
    return [list $count $bridges]
}

# The antenna pass checks its own routes and repeats while a gate pin is
# over its ratio, since the router may join a diode to its net only above
# the violating layer (net28292 in signoff_15, whose diode reached the
# Metal3 trunk through Metal4). The other passes route once.
set antenna_rounds 4
set antenna_round  1
set antenna_report $report_dir/${eco_from}_antenna.txt
set drc_report     $report_dir/${eco_from}_drc.rpt
check_antennas -report_file $antenna_report

while 1 {

add_diodes [antenna_pins_in $antenna_report]

puts "ECO: $eco_count buffers, $setup_count setup buffers, $size_count resized cells, $hold_count delay cells, $diode_count diodes, [dict size $touched_nets] nets to route again"
worst_slacks "after, changed nets unextracted"
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

# Signal nets in the detailed router's remaining violations are routed
# again too (groute_49's route left one Metal5 wire across a supply strap).
# The report of a clean route lists no violation.
set handle [open $drc_report]
set drc_nets {}
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> net_name]} {
            set net [db_net_named $net_name]
            if {![$net isSpecial]} {
                lappend drc_nets $net_name
            }
        }
    }
}
close $handle
foreach net_name [lsort -unique $drc_nets] {
    puts "ECO: $net_name has a detailed-routing violation and is routed again"
    dict set touched_nets $net_name 1
}

# Guides that the changed nets had before the pass. The detailed router
# routes a net whose pins changed again as a whole, wires kept or not, and
# it follows the guides that the incremental global route gives it, which
# on this database detour: signoff_12's first pass routed
# u_gather_buf_1.gathered[42]_reg/Q to 1.17 pF (runs/signoff_12.rst,
# Section 4). On signoff_12's detailed route, the 74 diodes alone with
# their nets' wires kept (eco_probe_1) routed to 266 violations after two
# iterations and -1.926 ns; with each changed net's own guides given back
# and a bridge to each new pin (eco_probe_2), to 163 and -0.244 ns against
# -0.241 before (runs/signoff_13.rst, Section 2).
set old_guides [dict create]
dict for {net_name flag} $touched_nets {
    set net [db_net_named $net_name]
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] > 0} {
        dict set old_guides $net_name $boxes
    }
}
dict for {net_name flag} $touched_nets {
    set net [db_net_named $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The incremental router stopped with GRT-0232 on groute_53's route, whose
# detailed wires fill gcells past the global router's adjusted capacity,
# while three nets alone routed in seconds (runs/droute_3.rst). The changed
# nets' guides may therefore overflow; the detailed router resolves them
# against the real wires, and its violation report is the judge.
global_route -end_incremental -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $report_dir/${eco_to}_congestion.rpt

set added 0
set bridged 0
dict for {net_name boxes} $old_guides {
    lassign [restore_guides $net_name $boxes] count bridges
    incr added $count
    incr bridged $bridges
}
puts "ECO: $added guides of [dict size $old_guides] changed nets given back, $bridged pins bridged"

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
detailed_route \
    -output_drc           $report_dir/${eco_to}_drc.rpt \
    -droute_end_iter      $eco_droute_end_iter \
    -verbose              1

if {$eco_pass ne "antenna"} {
    break
}
set antenna_report $report_dir/${eco_to}_antenna_$antenna_round.txt
set drc_report     $report_dir/${eco_to}_drc.rpt
check_antennas -report_file $antenna_report
set antenna_left [dict size [antenna_pins_in $antenna_report]]
if {$antenna_left == 0} {
    break
}
if {$antenna_round == $antenna_rounds} {
    puts "ECO: $antenna_left gate pins over their antenna ratio after $antenna_round rounds"
    break
}
puts "ECO antenna round [incr antenna_round]: $antenna_left gate pins over their antenna ratio"
set touched_nets [dict create]
global_route -start_incremental

}

save_stage $eco_to
write_def $build_dir/$eco_to.def

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# As in droute.tcl: extraction follows the save, and the report reads the
# written parasitics back
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$eco_to.spef
read_corner_spefs $build_dir/$eco_to.spef
set_case_analysis 0 [get_ports scan_en]
report_stage $eco_to
unset_case_analysis [get_ports scan_en]
worst_slacks "extracted, scan enable free"
report_check_types -max_slew -max_capacitance -violators
