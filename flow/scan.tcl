# ======================================================================
# scan.tcl
# Scan flop replacement and tie sharing
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

read_kit_abstracts
read_kit_views
read_verilog $build_dir/synth.v
link_design $design
read_sdc $project_root/constraints/tbaq_func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

# Replacement must come before the power grid, after which it crashes on this
# kit. Chains are stitched by location after placement.
set_dft_config -max_chains $scan_chain_count -clock_mixing clock_mix
scan_replace

# Every scan enable joins scan_en now; the scan inputs wait for stitching
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    if {[$enable getNet] eq "NULL"} {
        $enable connect $scan_enable
    }
    incr scan_flops
}
puts "Scan flops: $scan_flops"

# ----------------------------------------------------------------------
# Tie sharing
# ----------------------------------------------------------------------

# Synthesis gives every constant pin its own tie cell. Loads are sorted by
# instance and by pin position along the macro edge, and each run of at most
# eight shares the first tie of the run.
proc share_ties {master_name output_name group_size} {
    set block [ord::get_db_block]
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set net [[$inst findITerm $output_name] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set offset [[[$iterm getMTerm] getBBox] xMin]
            lappend loads [list [$load getName] $offset $iterm $inst $net]
        }
    }
    set loads [lsort -index 0 [lsort -integer -index 1 $loads]]

    set before [llength $loads]
    set kept 0
    for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
        set group [lrange $loads $first [expr {$first + $group_size - 1}]]
        set shared_net [lindex $group 0 4]
        incr kept
        foreach entry [lrange $group 1 end] {
            lassign $entry name offset iterm tie net
            if {$net eq $shared_net} {
                continue
            }
            $iterm disconnect
            $iterm connect $shared_net
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
            }
        }
    }
    puts "Tie $master_name: $before pins on $kept cells"
}

share_ties [lindex $tie_high 0] [lindex $tie_high 1] 8
share_ties [lindex $tie_low 0]  [lindex $tie_low 1]  8

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

set cells 0
set area  0.0
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "Standard cells after scan: %d, %.0f um2" $cells $area]

save_stage scan
write_verilog $build_dir/scan.v
