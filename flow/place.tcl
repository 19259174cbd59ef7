# ============================================================================
# place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan_swap

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Room at the SRAM pins
# ============================================================================

# Every SRAM input needs about 50 ps of hold, so a band in front of each pin
# edge is held at half density while the cells spread. The bands go again
# before legalization, where they would catch the taps.
set bands {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "MY"} {
        set band [list [expr {$x1 + $macro_halo_pins}] $y0 [expr {$x1 + $macro_halo_pins + $macro_pin_band}] $y1]
    } else {
        set band [list [expr {$x0 - $macro_halo_pins - $macro_pin_band}] $y0 [expr {$x0 - $macro_halo_pins}] $y1]
    }
    lappend bands [create_blockage -region $band -max_density $macro_pin_band_density]
}

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

foreach band $bands {
    odb::dbBlockage_destroy $band
}

estimate_parasitics -placement
report_wns > $build/reports/4_1_global.wns
report_tns > $build/reports/4_1_global.tns

save_stage 4_1_global
