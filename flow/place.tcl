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
# Start in the unit columns
# ============================================================================

# A placement from the middle can put the logic of two alike lanes in each
# other's columns, so that both cross an SRAM on M6 to reach their own. Every
# cell therefore starts at a random place in its unit's column. The column edges are the SRAMs' outer edges: a column belongs to the
# unit of the SRAM whose outer edge bounds it, and the west column without one
# to the register file. Slivers left by snapping the SRAMs to the sites are
# no column.
set core   [$block getCoreArea]
set bounds [list [$core xMin] [$core xMax]]
set starts {}
set ends   {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        dict set starts [$box xMin] [unit_of [$inst getName]]
        lappend bounds [$box xMin]
    } else {
        dict set ends [$box xMax] [unit_of [$inst getName]]
        lappend bounds [$box xMax]
    }
}
set bounds [lsort -integer -unique $bounds]

set columns {}
foreach x0 [lrange $bounds 0 end-1] x1 [lrange $bounds 1 end] {
    if {[dict exists $starts $x0]} {
        set unit [dict get $starts $x0]
    } elseif {[dict exists $ends $x1]} {
        set unit [dict get $ends $x1]
    } elseif {$x0 == [$core xMin]} {
        set unit registers
    } else {
        continue
    }
    dict set columns $unit [list $x0 $x1]
    puts [format "place: column %-10s %8.3f to %8.3f um" $unit [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}

expr {srand($place_seed)}
set height [expr {[$core yMax] - [$core yMin]}]
foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    lassign [dict get $columns [unit_of [$inst getName]]] x0 x1
    set master [$inst getMaster]
    set x [expr {$x0 + int(rand() * ($x1 - $x0 - [$master getWidth]))}]
    set y [expr {[$core yMin] + int(rand() * ($height - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Global placement
# ============================================================================

# Spare flops are fixed far from the other sinks of their gate. Their clock
# pins leave the gate's net while the cells spread, so that they do not pull
# the gate away from its own flops, and join it again afterwards.
set spare_clocks {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    dict set spare_clocks $term [$term getNet]
    $term disconnect
}

global_placement -skip_initial_place -timing_driven -density $place_density -random_seed $place_seed

dict for {term net} $spare_clocks {
    $term connect $net
}
puts "place: [dict size $spare_clocks] spare flop clocks left out of global placement"

foreach band $bands {
    odb::dbBlockage_destroy $band
}

estimate_parasitics -placement
report_wns > $build/reports/4_1_global.wns
report_tns > $build/reports/4_1_global.tns

save_stage 4_1_global
