# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_1_global

set block [ord::get_db_block]

# ============================================================================
# Scan flops by clock gate
# ============================================================================

# The clock gate that drives a flop's clock pin, or the clock port. Before
# the tree every gated flop hangs on its gate's output net.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            return [[$term getInst] getName]
        }
    }
    return port
}

# Spare flops stay on no chain.
set groups {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend groups [clock_root $inst] [list $x $y $inst]
    }
}
set count [tcl::mathop::+ {*}[lmap {root members} $groups { llength $members }]]
if {$count < $scan_chains} {
    error "scan_stitch: only $count scan flops"
}

# A link between flops of two clock gates has an uncommon clock path, which
# the derate and the hold uncertainty charge: such links took most of the
# hold buffers when chains followed the place alone. Each gate's flops are
# therefore linked in one run, and only the runs meet across gates. Gates are
# visited by their centre in vertical stripes, north and south in turn.
set stripe [expr {$scan_stripe_width * [$block getDefUnits]}]
set centres {}
dict for {root members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 0 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 1 }]] / [llength $members]}]
    set column [expr {$x / $stripe}]
    lappend centres [list $column [expr {$column % 2 ? -$y : $y}] $root]
}
set centres [lsort -integer -index 1 $centres]
set centres [lsort -integer -index 0 $centres]

# Inside a gate's run, each next flop is the nearest one left
set order {}
set last_x 0
set last_y 0
foreach centre $centres {
    set left [dict get $groups [lindex $centre 2]]
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 0] - $last_x) + abs([lindex $entry 1] - $last_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] last_x last_y inst
        lappend order $inst
        set left [lreplace $left $best $best]
    }
}

# Consecutive pieces of equal length, differing by one at most
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
    lappend chains [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size
}

# Links by kind, for the record
set across 0
set previous_root ""
foreach chain $chains {
    set previous_root ""
    foreach inst $chain {
        set root [clock_root $inst]
        if {$previous_root ne "" && $root ne $previous_root} {
            incr across
        }
        set previous_root $root
    }
}
puts "scan_stitch: [dict size $groups] clock roots, $across links between two roots"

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
