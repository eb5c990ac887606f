# ======================================================================
# report.tcl
# Timing and placement figures of a stage
# ======================================================================

# Macro pins by direction, for the SRAM read and input hold paths
proc macro_pins {direction} {
    set pins {}
    foreach cell [get_cells -quiet *u_macro] {
        foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
            if {[get_property $pin is_clock] || [string match *BIST* [get_full_name $pin]]} {
                continue
            }
            lappend pins $pin
        }
    }
    return $pins
}

proc slack_of {paths} {
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Endpoints without a constraint. The scan inputs of flops that no chain
# reaches yet are left out, because chains are stitched after placement, and
# so are the scan outputs, which the functional constraints hold as false
# paths because they are timed in the shift mode.
proc unconstrained_endpoints {} {
    with_output_to_variable listing {
        check_setup -verbose -unconstrained_endpoints
    }
    set found {}
    foreach line [split $listing "\n"] {
        set pin [string trim $line]
        if {![string match "  *" $line] || $pin eq ""} {
            continue
        }
        if {[string match scan_out* $pin]} {
            continue
        }
        if {[string match */SCD $pin]} {
            set name [string range $pin 0 end-4]
            set flop [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
            if {$flop eq "NULL"} {
                set flop [[ord::get_db_block] findInst $name]
            }
            if {$flop ne "NULL" && [[$flop findITerm SCD] getNet] eq "NULL"} {
                continue
            }
        }
        lappend found $pin
    }
    return $found
}

proc report_stage {stage} {
    global report_dir
    set file $report_dir/${stage}_timing.txt
    set outputs [macro_pins output]
    set inputs  [macro_pins input]

    set figures {}
    set loose [unconstrained_endpoints]
    dict set figures unconstrained_endpoints [llength $loose]
    foreach corner {slow fast} {
        dict set figures wns_$corner  [format %.3f [sta::worst_slack -max -scene $corner]]
        dict set figures tns_$corner  [format %.3f [sta::total_negative_slack -max -scene $corner]]
        dict set figures hold_$corner [format %.3f [sta::worst_slack -min -scene $corner]]
        dict set figures hold_tns_$corner [format %.3f [sta::total_negative_slack -min -scene $corner]]
    }
    dict set figures sram_read_slow        [slack_of [find_timing_paths -through $outputs -path_delay max -scenes slow]]
    dict set figures sram_input_setup_slow [slack_of [find_timing_paths -to $inputs -path_delay max -scenes slow]]
    dict set figures sram_input_hold_slow  [slack_of [find_timing_paths -to $inputs -path_delay min -scenes slow]]
    dict set figures sram_input_hold_fast  [slack_of [find_timing_paths -to $inputs -path_delay min -scenes fast]]

    set handle [open $file w]
    dict for {name value} $figures {
        puts $handle [format "%-24s %s" $name $value]
    }
    close $handle

    set handle [open $file a]
    puts $handle "\nUnconstrained endpoints and clock checks"
    close $handle
    check_setup -verbose -unconstrained_endpoints -generated_clocks -loops >> $file
    report_design_area >> $file

    foreach {title options} [list \
        "Worst setup path, slow corner"     [list -path_delay max -scenes slow -fields {slew cap fanout}] \
        "Worst SRAM read path, slow corner" [list -through $outputs -path_delay max -scenes slow] \
        "Worst SRAM input setup, slow corner" [list -to $inputs -path_delay max -scenes slow] \
        "Worst SRAM input hold, slow corner" [list -to $inputs -path_delay min -scenes slow] \
        "Worst SRAM input hold, fast corner" [list -to $inputs -path_delay min -scenes fast] \
        "Worst hold path, fast corner"      [list -path_delay min -scenes fast] \
    ] {
        set handle [open $file a]
        puts $handle "\n$title"
        close $handle
        report_checks {*}$options -digits 3 >> $file
    }

    dict for {name value} $figures {
        puts [format "%-24s %s" $name $value]
    }
}

# A stage fails on an endpoint that no constraint reaches
proc require_constrained {} {
    set loose [unconstrained_endpoints]
    if {[llength $loose] > 0} {
        error "[llength $loose] unconstrained endpoints, such as [lrange $loose 0 4]"
    }
}

# Clock latency and skew by corner, and the lead of every SRAM clock pin
# over the registers' mean arrival
proc report_clock_tree {name} {
    global report_dir
    set file $report_dir/${name}_clock.txt
    set handle [open $file w]
    foreach clock {clk hclk tck} {
        lassign [::clock_arrival::measure $clock] clock_name pins means
        foreach corner {slow fast} {
            set values {}
            dict for {pin corners} $pins {
                if {[dict exists $corners $corner]} {
                    lappend values [dict get $corners $corner]
                }
            }
            if {[llength $values] == 0} {
                continue
            }
            puts $handle [format "%-5s %-5s registers %5d  latency min %.3f mean %.3f max %.3f ns" $clock $corner [llength $values] \
                [expr {[tcl::mathfunc::min {*}$values] * 1e9}] [expr {[dict get $means $corner] * 1e9}] \
                [expr {[tcl::mathfunc::max {*}$values] * 1e9}]]
        }
    }
    lassign [::clock_arrival::measure clk] clock_name pins means
    foreach pin [get_pins -quiet {*u_macro/A_CLK *u_macro/B_CLK}] {
        set full [get_full_name $pin]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        foreach corner {slow fast} {
            if {[dict exists $arrivals clk $corner]} {
                set arrival [dict get $arrivals clk $corner]
                puts $handle [format "%-36s %-5s arrival %.3f ns, lead %.3f ns" $full $corner \
                    [expr {$arrival * 1e9}] [expr {([dict get $means $corner] - $arrival) * 1e9}]]
            }
        }
    }
    close $handle
    foreach corner {slow fast} {
        report_clock_skew -setup -scenes $corner -digits 3 >> $file
    }
    puts [read [set handle [open $file]]][close $handle]
}
