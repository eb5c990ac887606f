# ======================================================================
# pdn.tcl
# Power grid and block supply pins
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ----------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$}       -power
add_global_connection -net $ground_net -pin_pattern {^VSS$}       -ground
add_global_connection -net $power_net  -pin_pattern {^VDD!$}      -power
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

set die      [$block getDieArea]
set core     [$block getCoreArea]
set width    [expr {double([$die dx]) / $dbu}]
set height   [expr {double([$die dy]) / $dbu}]
set core_x0  [expr {double([$core xMin]) / $dbu}]

# TopMetal1 straps come in VDD and VSS pairs every twentieth of the width, so
# that a pair stands at each supply pin position (0.1, 0.3, 0.5, 0.7 and 0.9)
set pair_pitch  [expr {round($width / 20 * 100) / 100.0}]
set pair_offset [expr {$pair_pitch - $supply_pin_gap / 2 - $strap_tm1_width - $core_x0}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -spacing $supply_pin_gap \
    -pitch $pair_pitch -offset $pair_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# Horizontal Metal5 straps over every SRAM cross its Metal4 supply pins and
# meet the TopMetal1 straps above
define_pdn_grid -macro -name sram -cells $macro_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset $strap_m5_offset -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------
# Block supply pins
# ----------------------------------------------------------------------

# Each pin is the piece of its TopMetal1 strap at mid-height nearest to its
# fraction of the width, so the ten pins are the feed points of the grid
proc strap_near {net_name x} {
    set best {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            if {[$wire getDY] < [$wire getDX]} {
                continue
            }
            set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
            set distance [expr {abs($centre - $x)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance [$wire xMin] [$wire xMax]]
            }
        }
    }
    return [lrange $best 1 2]
}

set mid_y [expr {[$die yMin] + [$die dy] / 2}]
set half  [expr {[um $supply_pin_height] / 2}]
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name [list $power_net $ground_net] {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach fraction $supply_pin_fractions {
        lassign [strap_near $net_name [expr {[$die xMin] + round($fraction * [$die dx])}]] x0 x1
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x0 [expr {$mid_y - $half}] $x1 [expr {$mid_y + $half}]
        $pin setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage pdn
