# ============================================================================
# check_place.tcl : constraints, macros and supplies of a placed stage
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)
set mode  [file rootname [file tail $::env(FLOW_SDC)]]
set failures {}

# ============================================================================
# Constraints
# ============================================================================

# Every object query of the SDC is counted, so that a name that matches
# nothing fails here instead of warning.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::original_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

read_views
read_db $build/$stage.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -multiple_clock
}
foreach line [split $setup_report \n] {
    if {[string trim $line] ne ""} {
        lappend failures "timing setup: [string trim $line]"
    }
}

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core  [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is oriented [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}
if {![llength $macros]} {
    lappend failures "no macros found"
}

# ============================================================================
# Supplies
# ============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are unconnected"
}

# Cells of a global placement sit off the rows, so the grid is checked alone
# and each cell by its supply pins above.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid $net: $message"
    }
}

# ============================================================================
# Verdict
# ============================================================================

set report [open $build/reports/$stage.$mode.check w]
foreach failure $failures {
    puts $report $failure
    puts "check_place: FAIL $failure"
}
close $report

if {[llength $failures]} {
    puts "check_place: [llength $failures] failures in $stage ($mode)"
    exit 1
}
puts "check_place: $stage passes ($mode)"
