# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer spec} {
    add_pdn_stripe -grid $grid -layer $layer \
        -width   [dict get $spec width] \
        -spacing [dict get $spec spacing] \
        -pitch   [dict get $spec pitch] \
        -offset  [dict get $spec offset]
}

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
strap core M5 $grid_m5
strap core M6 $grid_m6
strap core M7 $grid_m7
strap core M8 $grid_m8
strap core M9 $grid_m9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# SRAM grids
# ============================================================================

# The SRAM supply pins are M4 bars across the whole macro. Dense M5 and M6
# straps over each macro carry its current up to the core grid's M7.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macro_names \
    -halo [lrepeat 4 $macro_halo_sides]

strap srams M5 $grid_macro_m5
strap srams M6 $grid_macro_m6

add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# ============================================================================
# Block pins
# ============================================================================

# pdngen also makes pins of every strap and rail that reaches the die edge.
# The block is fed on M9 alone, so each supply pin is made again from its M9
# shapes.
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} continue
    set shapes {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "M9"} {
                lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    foreach shape $shapes {
        odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
}

save_stage 2_pdn
