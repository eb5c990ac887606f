# ======================================================================
# views.tcl
# Hand-off views of the final block
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

# The abstract, or the mode of a timing view
set view $::env(VIEW)

# CI writes the abstract of the placed database into a folder of its own
if {[info exists ::env(VIEW_DIR)]} {
    set view_dir $::env(VIEW_DIR)
} else {
    set view_dir $build_dir/views
}
file mkdir $view_dir

if {[info exists ::env(VIEW_DB)]} {
    set database $::env(VIEW_DB)
} else {
    set database $build_dir/final.odb
}

# ======================================================================
# Abstract
# ======================================================================

proc overlaps_keepout {box} {
    global keepout_x0 keepout_y0
    return [expr {[$box xMax] > $keepout_x0 && [$box yMax] > $keepout_y0}]
}

# Any via counts, since every via that the block draws reaches Metal5 or below
proc touches_keepout {box} {
    global keepout_layers
    if {![$box isVia] && [[$box getTechLayer] getName] ni $keepout_layers} {
        return 0
    }
    return [overlaps_keepout $box]
}

if {$view eq "abstract"} {
    read_db $database
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set keepout_x0 [expr {[$core xMax] - round($keepout_size * $dbu)}]
    set keepout_y0 [expr {[$core yMax] - round($keepout_size * $dbu)}]

    # Shapes in the keep-out, other than its own obstructions
    set found {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {([$box xMin] != $keepout_x0 || [$box yMin] != $keepout_y0) && [touches_keepout $box]} {
            lappend found "obstruction on [[$box getTechLayer] getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps_keepout [$inst getBBox]]} {
            lappend found [$inst getName]
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[touches_keepout $box]} {
                    lappend found "port [$bterm getName]"
                }
            }
        }
    }
    # Signal and grid wires
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[touches_keepout $box]} {
                    lappend found "[$net getName] grid"
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $pshape]} {
                if {[touches_keepout [$pshape cget -shape]]} {
                    lappend found "[$net getName] wire"
                }
            }
        }
    }
    if {[llength $found] > 0} {
        error "[llength $found] shapes lie in the keep-out: [lrange $found 0 4]"
    }

    # With -bloat_occupied_layers every layer that the block uses is one
    # obstruction over the whole die, and without it the keep-out's own
    # obstructions are written, so the keep-out is cut out of the Metal1 to
    # Metal5 obstructions after writing. The check above makes the cut safe.
    write_abstract_lef -bloat_occupied_layers $view_dir/tbaq.lef

    # Obstructions less the keep-out
    set file  [open $view_dir/tbaq.lef]
    set lines [split [read $file] \n]
    close $file

    set keepout_west  [expr {double($keepout_x0) / $dbu}]
    set keepout_south [expr {double($keepout_y0) / $dbu}]
    set in_obstruction 0
    set layer {}
    set cut 0
    set written {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        }
        if {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        }
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {$in_obstruction && $layer in $keepout_layers
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
            && $x1 > $keepout_west && $y1 > $keepout_south} {
            if {$y0 < $keepout_south} {
                lappend written "${indent}RECT  $x0 $y0 $x1 $keepout_south ;"
            }
            if {$x0 < $keepout_west} {
                lappend written "${indent}RECT  $x0 [expr {max($y0, $keepout_south)}] [expr {min($x1, $keepout_west)}] $y1 ;"
            }
            incr cut
            continue
        }
        lappend written $line
    }

    set file [open $view_dir/tbaq.lef w]
    puts -nonewline $file [join $written \n]
    close $file
    puts "Keep-out cut out of $cut obstruction rectangles on [join $keepout_layers {, }]"
    exit
}

# ======================================================================
# Timing view and constraints of one mode at one corner
# ======================================================================

set mode $view

# One corner a session. With several corners loaded, the fast model would
# take the slow clock-to-output and hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
define_corners $corner
set ::flow_corners [list $corner]
read_liberty -corner $corner $cell_lib($corner)
foreach lib [macro_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $database

# The model must not count the port driver into each arc, so the views are
# written from the mode's constraints without the driving cells
set ::views_without_driver 1
set ::clock_tree_built 1
read_sdc $project_root/constraints/tbaq_$mode.sdc

# Constraints and netlist, once. write_sdc names the session's library in
# each library cell, which becomes a wildcard so that the file serves every
# corner.
if {$corner eq "slow"} {
    write_sdc -no_timestamp $view_dir/tbaq_$mode.sdc
    set file [open $view_dir/tbaq_$mode.sdc]
    set constraints [read $file]
    close $file
    set file [open $view_dir/tbaq_$mode.sdc w]
    puts -nonewline $file [regsub -all {get_lib_cells \{[^/\}]+/} $constraints "get_lib_cells \{*/"]
    close $file
}
if {$corner eq "slow" && $mode eq "func"} {
    write_verilog $view_dir/tbaq.v
}

# The BIST mode reads the functional constraints whole, so its timing views
# would repeat the functional ones
if {$mode eq "mbist"} {
    exit
}

# The corner's parasitics, with the capacitance scaled as the sign-off
# scales it for that corner. An empty VIEW_SPEF leaves the wires ideal.
if {![info exists ::env(VIEW_SPEF)]} {
    read_corner_spefs $build_dir/final.spef
} elseif {$::env(VIEW_SPEF) ne ""} {
    read_corner_spefs $::env(VIEW_SPEF)
}
set_propagated_clock [all_clocks]

# Shift holds scan_en and test_mode high by case analysis, which leaves
# them without arcs. The chip drives both from its test controller, so the
# shift views free them to give their setup and hold at the block's flops,
# clock gates and reset bypass.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# Timing model
if {$mode eq "func"} {
    set library tbaq_$corner
} else {
    set library tbaq_${mode}_$corner
}
write_timing_model -library_name $library $view_dir/$library.lib
