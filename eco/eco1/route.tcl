# ============================================================================
# route.tcl : ECO 1 routing of the changed nets alone
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

# The router rips up neighbours of a net that it routes, clock trunks
# included, whatever their wire type. In this scratch session every net
# that the ECO did not change becomes a special net, whose shapes the router
# only avoids. The changed nets' new wiring is then spliced into the patched
# DEF, so that no other wire can differ from the release.
set stage   9_2_route
set reports $build/reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build/9_1_spares.def
set block [ord::get_db_block]

set handle [open $reports/9_1_spares.nets]
set changed [split [string trim [read $handle]] "\n"]
close $handle

# ============================================================================
# Held nets
# ============================================================================

set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held as special nets, [llength $changed] nets to route"

# ============================================================================
# Changed nets
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/$stage.congestion

detailed_route -output_drc $reports/$stage.drc -or_seed $route_seed -verbose 1
set violations [count_violations $reports/$stage.drc]

write_def $build/$stage.scratch.def
if {$violations > 0} {
    error "route: $violations violations left"
}
