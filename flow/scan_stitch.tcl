# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_1_global

set block [ord::get_db_block]

# ============================================================================
# Scan flops by place
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan_stitch: only $count scan flops"
}

# Chains take columns of the die from west to east with equal flop counts,
# differing by one at most. Inside a column the chain runs in horizontal
# bands of four rows, east in one band and west in the next, so that each
# link is short.
set flops [lsort -integer -index 0 $flops]
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
    set column [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    set ordered [lsort -command [list apply {{band a b} {
        set row_a [expr {[lindex $a 1] / $band}]
        set row_b [expr {[lindex $b 1] / $band}]
        if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
        set direction [expr {$row_a % 2 ? -1 : 1}]
        return [expr {$direction * ([lindex $a 0] - [lindex $b 0])}]
    }} $band] $column]
    lappend chains [lmap entry $ordered { lindex $entry 2 }]
}

# ============================================================================
# Stitch
# ============================================================================

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan]
        $term connect $net
    }
    return $net
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low: the port leaves its tie net, which goes with
    # its tie cell once nothing else reads it, and the last flop drives it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        set loads [lsearch -all [lmap term [$old_net getITerms] { $term isInputSignal }] 1]
        if {![llength $loads] && ![llength [$old_net getBTerms]]} {
            foreach term [$old_net getITerms] {
                if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$term getInst]
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    $port connect $previous

    puts "scan_stitch: chain $chain has [llength $members] flops"
}

save_stage 4_2_stitched
