# ======================================================================
# load.tcl
# Views and database loading for each stage
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
file mkdir $build_dir $report_dir

set_thread_count $threads

# Slow and fast corners in every session, so that repairs see both
proc read_kit_views {} {
    global cell_lib
    define_corners slow fast
    set ::flow_corners {slow fast}
    foreach corner {slow fast} {
        read_liberty -corner $corner $cell_lib($corner)
        foreach lib [macro_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_kit_abstracts {} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# The previous stage's database, its timing views and the functional constraints
proc load_stage {stage} {
    global build_dir project_root
    read_kit_views
    read_db $build_dir/$stage.odb
    read_sdc $project_root/constraints/tbaq_func.sdc
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
}

proc routing_setup {} {
    global signal_layer_min signal_layer_max clock_layer_min clock_layer_max layer_adjustment project_root
    global global_route_top_layer
    source $project_root/flow/rc.tcl
    set_routing_layers -signal $signal_layer_min-$global_route_top_layer -clock $clock_layer_min-$clock_layer_max
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_global_routing_layer_adjustment $global_route_top_layer 1.0
}

# Hard placement blockages over the back channels and edge strips: the rows
# behind a macro, shallower than a pin channel, that reach the logic only
# across a macro. Logic, tree buffers and repair buffers placed there would
# send their nets across the macro rows, so the rows are kept for the spare
# clusters. The caller destroys the blockages before it saves its database.
proc block_back_channels {} {
    global macro_halo pin_channel_min
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [expr {round($macro_halo * $dbu)}]
    set core  [$block getCoreArea]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_boxes [$inst getBBox]
        }
    }
    set blockages {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set y_high [expr {[$box yMin] - $halo}]
            set y_low  [$core yMin]
            foreach other $macro_boxes {
                if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax] && [$other yMax] <= [$box yMin]} {
                    set y_low [expr {max($y_low, [$other yMax] + $halo)}]
                }
            }
        } else {
            set y_low  [expr {[$box yMax] + $halo}]
            set y_high [$core yMax]
            foreach other $macro_boxes {
                if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax] && [$other yMin] >= [$box yMax]} {
                    set y_high [expr {min($y_high, [$other yMin] - $halo)}]
                }
            }
        }
        set depth [expr {double($y_high - $y_low) / $dbu}]
        if {$depth > 0 && $depth < $pin_channel_min} {
            lappend blockages [odb::dbBlockage_create $block \
                [expr {max([$core xMin], [$box xMin] - $halo)}] $y_low [expr {min([$core xMax], [$box xMax] + $halo)}] $y_high]
        }
    }
    puts "Back channels and edge strips blocked: [llength $blockages]"
    return $blockages
}

proc open_back_channels {blockages} {
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
}

# repair_timing can string dozens of single-fanout rebuffer cells along one
# path and then fail on it (a clock-tree run left 36 in a row and -0.78 ns).
# Chains of four or more are removed and the setup repair runs again without
# buffering (runs/groute_36.rst).
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set next_of [dict create]
    set links   [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set input  NULL
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$input eq "NULL" || $output eq "NULL"} {
            continue
        }
        if {[llength [$input getITerms]] != 2 || [llength [$output getITerms]] != 2} {
            continue
        }
        dict set links [$inst getName] 1
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                dict set next_of [$inst getName] [[$iterm getInst] getName]
            }
        }
    }

    set followers [dict create]
    dict for {name next} $next_of {
        if {[dict exists $links $next]} {
            dict set followers $next 1
        }
    }

    set chained {}
    set longest 0
    dict for {name flag} $links {
        if {[dict exists $followers $name]} {
            continue
        }
        set chain [list $name]
        while {[dict exists $next_of [lindex $chain end]] && [dict exists $links [dict get $next_of [lindex $chain end]]]} {
            lappend chain [dict get $next_of [lindex $chain end]]
        }
        set longest [expr {max($longest, [llength $chain])}]
        if {[llength $chain] >= 4} {
            lappend chained {*}$chain
        }
    }
    puts "Rebuffer chains of four or more: [llength $chained] cells, longest chain $longest"

    # remove_buffers with no argument strips every buffer, the clock tree too
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
        repair_timing -setup -repair_tns 100 -setup_margin 0.05 -skip_buffering
    }
}

# The reset synchronizers' outputs reach their registers through the
# fanout trees that repair_design builds, of sg13g2_buf_1 cells in eight
# levels. After extraction the core reset missed recovery by 0.478 ns at
# 68 endpoints (signoff_1), where the global-route estimate had shown
# +1.309 ns; with the estimate's wire capacitance scaled by 1.37 (the
# extraction's ratio on large nets, runs/droute_1.rst) the same tree reads
# -0.06 ns, and with its buffers at sg13g2_buf_4 +3.04 ns (runs/droute_3.rst).
# Every buffer of each tree below the synchronizer's output is therefore
# made at least a buf_4. The caller legalizes.
proc size_reset_trees {} {
    set block [ord::get_db_block]
    set resized 0
    foreach sync {u_rst_core u_rst_tap} {
        set flop [$block findInst $sync.stage2_reg]
        if {$flop eq "NULL"} {
            error "Reset synchronizer $sync.stage2_reg is missing"
        }
        set queue [list [[$flop findITerm Q] getNet]]
        set seen  [dict create]
        while {[llength $queue] > 0} {
            set net   [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pass   [expr {[string match sg13g2_buf_* $master] || \
                                  ([string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] ne "S")}]
                if {!$pass} {
                    continue
                }
                if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
                    replace_cell [$inst getName] sg13g2_buf_4
                    incr resized
                }
                set output [$inst findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    puts "Reset tree buffers made sg13g2_buf_4: $resized"
}

# Names of the timing corners that the session defined
proc timing_corners {} {
    if {![info exists ::flow_corners]} {
        error "No timing corner is defined in this session"
    }
    return $::flow_corners
}

# An extracted SPEF read for each corner of the session with its
# capacitance scaled as the sign-off scales it for that corner
# (rc_capacitance_scale): a copy with the corner's *C_UNIT is written
# beside the file and read for that corner alone.
proc read_corner_spefs {spef} {
    global rc_capacitance_scale
    foreach corner [timing_corners] {
        if {![dict exists $rc_capacitance_scale $corner]} {
            error "No capacitance scale for corner $corner"
        }
        set scale [dict get $rc_capacitance_scale $corner]
        set scaled "[file rootname $spef]_$corner.spef"
        set in  [open $spef]
        set out [open $scaled w]
        set found 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
                puts $out [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
                set found 1
                break
            }
            puts $out $line
            if {[string match "*NAME_MAP*" $line] || [string match "*D_NET*" $line]} {
                break
            }
        }
        if {!$found} {
            close $in
            close $out
            file delete $scaled
            error "SPEF $spef has no *C_UNIT line in its header"
        }
        fcopy $in $out
        close $in
        close $out
        read_spef -corner $corner $scaled
        puts [format "Parasitics of %s read for corner %s with capacitance times %g" [file tail $spef] $corner $scale]
    }
}
