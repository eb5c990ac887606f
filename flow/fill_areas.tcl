# ======================================================================
# fill_areas.tcl
# Die and keep-out boxes for the GDS fill
# ======================================================================

# openroad -no_init -exit flow/fill_areas.tcl, with AREAS_DB and AREAS_FILE set

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(AREAS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# One "name x0 y0 x1 y1" a line, in um
set handle [open $::env(AREAS_FILE) w]
puts $handle [format "die     %.3f %.3f %.3f %.3f" 0.0 0.0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts $handle [format "keepout %.3f %.3f %.3f %.3f" \
    [expr {double([$core xMax]) / $dbu - $keepout_size}] [expr {double([$core yMax]) / $dbu - $keepout_size}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
close $handle
