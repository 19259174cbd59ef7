# ============================================================================
# finish.tcl : ECO 1 final database, DEF, netlist and SPEF
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

set final   $build/final
set reports $build/reports
file mkdir $final

read_views {slow fast}
read_db $build/9_1_spares.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ============================================================================
# Routed nets
# ============================================================================

# The wiring of each changed net is copied from the routing session's DEF
# into the patched database, which keeps every other object of the release
# as it was, the order of its ports included.
proc def_nets {file names} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {\nNETS \d+ ;\n(.*?)\nEND NETS} $text -> section]} {
        error "finish: no NETS section in $file"
    }
    set found {}
    foreach statement [split $section ";"] {
        set statement [string trim $statement]
        if {![regexp {^- (\S+)} $statement -> name] || $name ni $names} continue
        set routing [string first "+ ROUTED" $statement]
        if {$routing < 0} {
            dict set found $name ""
        } else {
            dict set found $name [string range $statement $routing+8 end]
        }
    }
    foreach name $names {
        if {![dict exists $found $name]} {
            error "finish: $name is missing from $file"
        }
    }
    return $found
}

proc find_via {name} {
    set via [[ord::get_db_tech] findVia $name]
    if {$via ne "NULL"} {
        return [list tech $via]
    }
    set via [$::block findVia $name]
    if {$via eq "NULL"} {
        error "finish: no via $name"
    }
    return [list block $via]
}

proc encode_wire {net routing} {
    if {[$net getWire] ne "NULL"} {
        error "finish: [$net getName] is routed already"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set tech [ord::get_db_tech]
    set words [regexp -all -inline {\S+} $routing]
    set index 0
    set x ""
    set y ""
    set expect layer
    while {$index < [llength $words]} {
        set word [lindex $words $index]
        if {$expect eq "layer"} {
            set layer [$tech findLayer $word]
            if {$layer eq "NULL"} {
                error "finish: [$net getName]: no layer $word"
            }
            $encoder newPath $layer ROUTED
            set expect shape
            incr index
        } elseif {$word eq "NEW"} {
            set expect layer
            incr index
        } elseif {$word eq "("} {
            set end [lsearch -start $index $words ")"]
            set values [lrange $words $index+1 $end-1]
            if {[llength $values] != 2} {
                error "finish: [$net getName]: unread point $values"
            }
            lassign $values next_x next_y
            if {$next_x ne "*"} { set x $next_x }
            if {$next_y ne "*"} { set y $next_y }
            $encoder addPoint $x $y
            set index [expr {$end + 1}]
        } elseif {$word eq "RECT"} {
            lassign [lrange $words $index+2 $index+5] x1 y1 x2 y2
            if {[lindex $words $index+1] ne "(" || [lindex $words $index+6] ne ")"} {
                error "finish: [$net getName]: unread RECT"
            }
            $encoder addRect $x1 $y1 $x2 $y2
            incr index 7
        } else {
            lassign [find_via $word] kind via
            if {$kind eq "tech"} {
                $encoder addTechVia $via
            } else {
                $encoder addVia $via
            }
            incr index
        }
    }
    $encoder end
}

set handle [open $reports/9_1_spares.nets]
set changed [split [string trim [read $handle]] "\n"]
close $handle
dict for {name routing} [def_nets $build/9_2_route.scratch.def $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "finish: no net $name"
    }
    # A tie net whose every load was taken keeps its driver alone.
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$routing eq ""} {
        if {$pins > 1} {
            error "finish: $name has $pins pins and no wires"
        }
        continue
    }
    encode_wire $net $routing
}

check_placement -verbose
check_antennas -report_file $reports/8_1_final.antenna

# ============================================================================
# Final database, DEF and netlist
# ============================================================================

save_stage 8_1_final
write_def     $final/$design.def
write_verilog $final/$design.v

# ============================================================================
# Parasitics, constraints and reports
# ============================================================================

# The constraints follow the parasitics, as in every routed stage, so that
# port delays count from the mean clock arrival on the final wires.
extract_stage 8_1_final
file copy -force $build/8_1_final.spef $final/$design.spef

set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc $final/$design.sdc
report_stage 8_1_final {slow fast}
