# ============================================================================
# views_abstract.tcl : shapes of a LEF abstract as the layout tool reads them
# ============================================================================

read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)

set db     [ord::get_db]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $::env(VIEW_DESIGN)]
if {$master eq "NULL"} {
    error "views_abstract: no macro $::env(VIEW_DESIGN)"
}

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.4f [expr {double($value) / $::dbu}]
    }
}

foreach layer [[$db getTech] getLayers] {
    puts "LAYER [$layer getName] [$layer getRoutingLevel]"
}
puts "SIZE [format %.4f [expr {double([$master getWidth]) / $dbu}]] [format %.4f [expr {double([$master getHeight]) / $dbu}]]"
foreach mterm [$master getMTerms] {
    set count 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts "PIN [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] [microns $box]"
            incr count
        }
    }
    if {!$count} {
        puts "PIN [$mterm getName] [$mterm getSigType] none"
    }
}
foreach box [$master getObstructions] {
    puts "OBS [[$box getTechLayer] getName] [microns $box]"
}
puts "DONE"
