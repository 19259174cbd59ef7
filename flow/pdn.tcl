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

# ============================================================================
# Pins clear of the straps
# ============================================================================

# The signal pins are placed before the grid, so a pin on the south or north
# edge can land on an M5 strap and short to it. Such a pin moves along its
# edge by whole track pitches to the nearest place that keeps the spacing of
# the widest strap on that layer and the layer's own spacing to other pins.
proc overlaps {box others spacing} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 + $spacing && $u0 < $x1 + $spacing && $y0 < $v1 + $spacing && $v0 < $y1 + $spacing} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set supply {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} continue
            set layer_name [[$shape getTechLayer] getName]
            dict lappend supply $layer_name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set width [expr {min([$shape getDX], [$shape getDY])}]
            if {![info exists strap_width($layer_name)] || $width > $strap_width($layer_name)} {
                set strap_width($layer_name) $width
            }
        }
    }
}

set pins {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            dict lappend pins [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set moved 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set pin [lindex [$port getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set name [$layer getName]
    if {![dict exists $supply $name]} continue
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set spacing [$layer getSpacing]
    set strap_spacing [$layer getSpacing $strap_width($name) [[$block getDieArea] dy]]
    if {![overlaps $shape [dict get $supply $name] $strap_spacing]} continue

    set others [lsearch -all -inline -not -exact [dict get $pins $name] $shape]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set pitch [$layer getPitch]
    for {set step 1} {$step < 100} {incr step} {
        foreach sign {1 -1} {
            set shift [expr {$sign * $step * $pitch}]
            lassign $shape x0 y0 x1 y1
            if {$vertical} {
                set candidate [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
            } else {
                set candidate [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
            }
            if {![overlaps $candidate [dict get $supply $name] $strap_spacing]
                && ![overlaps $candidate $others $spacing]} {
                break
            }
            set candidate ""
        }
        if {$candidate ne ""} break
    }
    if {$candidate eq ""} {
        error "pdn: no free place for pin [$port getName]"
    }

    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer {*}$candidate
    $pin setPlacementStatus PLACED
    dict set pins $name [concat $others [list $candidate]]
    incr moved
    puts "pdn: pin [$port getName] moved by [expr {double($shift) / [$block getDefUnits]}] um off the straps"
}
puts "pdn: $moved pins moved off the straps"

save_stage 2_pdn
