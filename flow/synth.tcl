# ======================================================================
# synth.tcl
# Yosys synthesis to the slow-corner cells
# ======================================================================

yosys -import
source [file join [file dirname [info script]] settings.tcl]
file mkdir $build_dir $report_dir

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# The file list comes from design.json once it exists, else packages first
proc rtl_files {} {
    global project_root
    set listing $project_root/design.json
    if {[file exists $listing]} {
        package require json
        set handle [open $listing]
        set description [json::json2dict [read $handle]]
        close $handle
        set files {}
        foreach name [dict get $description files] {
            lappend files $project_root/$name
        }
        return $files
    }
    set files [list $project_root/rtl/tbaq_pkg.sv]
    foreach name [concat [lsort [glob $project_root/rtl/*_pkg.sv]] [lsort [glob $project_root/rtl/*.sv]]] {
        if {$name ni $files} {
            lappend files $name
        }
    }
    return $files
}

if {[info exists ::env(RTL_FILES)]} {
    set files $::env(RTL_FILES)
} else {
    set files [rtl_files]
}

# Kit cells that the RTL instantiates, and the SRAMs, stay black boxes
read_liberty -lib $cell_lib(slow)
foreach lib [macro_libs slow] {
    read_liberty -lib $lib
}

read_slang --best-effort-hierarchy --top $design {*}$files
hierarchy -check -top $design

# Assertions are for simulation only
chformal -remove
delete t:\$print

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

# Each unit that the top instantiates keeps its boundary until mapping is
# done, so that its cells and area can be counted. Everything below a unit
# is flattened into it, and the units are flattened into the top at the end.
set units {}
foreach line [split [tee -q -s result.string ls] "\n"] {
    set module [string trim $line]
    if {[regexp "^\[^\$ \]+\\\$$design\\.\[^.\]+\$" $module]} {
        lappend units $module
    }
}
foreach module $units {
    setattr -mod -set keep_hierarchy 1 $module
}
log "Units kept until mapping: [llength $units]"

# ----------------------------------------------------------------------
# Generic synthesis and mapping
# ----------------------------------------------------------------------

# The coarse step of synth runs as its own list, with one change: memory
# inference does not widen ports. With widening, Yosys joined pairs of
# words of arrays such as u_alloc.ring and u_buffer.half_din into one
# memory word, so that the mapped registers were named after the wider word
# (u_alloc.ring[0][16]_reg held the RTL's ring[1][0], and ring[1][0]_reg
# its ring[2][0]). Register names that mean another bit made the sign-off
# rtl check pair the wrong registers: 279 registers' next states and 73
# macro inputs read as different from the RTL (signoff_4,
# runs/droute_4.rst, Section 6). The commands are those of synth's coarse
# label in Yosys 0.69 without -lut, -booth or -noshare.
synth -top $design -flatten -run begin:coarse
foreach command {
    proc check flatten opt_expr opt_clean check {opt -nodffe -nosdff} fsm opt
    wreduce peepopt opt_clean alumacc share opt {memory -nomap -nowiden} opt_clean
} {
    yosys {*}$command
}
synth -top $design -flatten -run fine:

# Registers take the names of the signals they drive
yosys rename -wire -suffix _reg t:*DFF*

set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt -purge

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle

# Delay-oriented mapping, repeated structural choices and LUT passes, which
# gave faster logic on this kit than the default area-recovering script. ABC
# inserts no buffers here; repair after placement sizes the nets instead.
set abc_steps {
    strash &get,-n &st &dch &nf
    &st &syn2 &if,-g,-K,6 &synch2 &nf
    &st &syn2 &if,-g,-K,6 &synch2 &nf
    &put topo stime,-c upsize,-c dnsize,-c
}
abc -script +[join $abc_steps ";"] -liberty $cell_lib(slow) {*}$dont_use_args \
    -constr $constraints -D $abc_target_ps
setundef -zero
splitnets
opt_clean -purge

# ----------------------------------------------------------------------
# Cells and area by unit
# ----------------------------------------------------------------------

set stat_args [list -liberty $cell_lib(slow)]
foreach lib [macro_libs slow] {
    lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_units.txt stat {*}$stat_args
tee -q -o $report_dir/synth_units.json stat -json {*}$stat_args

# ----------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# A tie cell for each constant pin; the scan stage then shares one among at most eight nearby pins
insbuf -buf sg13g2_buf_1 A X
hilomap -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge

tee -q -o $report_dir/synth_check.txt check -assert
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
