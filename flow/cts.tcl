# ============================================================================
# cts.tcl : clock tree, post-tree repair and port skew
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_3_placed {slow fast}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Lane gates
# ============================================================================

# Each lane gate goes to the mean place of its lane's flops, so that the
# trunk ends at the lane's centre and the lane's own tree is shallow.
set flop_x {}
set flop_y {}
set lane_gates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $lane_pattern $name -> lane]} continue
    if {[string match *u_lane_gate.u_cell $name]} {
        dict set lane_gates $lane $inst
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend flop_x $lane $x
        dict lappend flop_y $lane $y
    }
}

if {![dict size $lane_gates]} {
    error "cts: no lane gates found"
}
dict for {lane gate} $lane_gates {
    set xs [dict get $flop_x $lane]
    set ys [dict get $flop_y $lane]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "cts: lane %d gate at %.2f %.2f um" $lane [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement

# ============================================================================
# Tree
# ============================================================================

set_wire_rc -clock -layer $clock_wire_layer

# The tree's own rules are left off: the trunk gets the rule below, and the
# leaf nets keep the default width.
record_added 5_1_cts tree {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -balance_levels -apply_ndr none {*}[tool_options clock_tree_synthesis]
}

# ============================================================================
# SRAM port gates
# ============================================================================

# The tree builder balances each SRAM clock pin against the flops, so the
# port gate ends up deeper than the gates of the flops that drive the SRAM
# inputs, and the SRAM's 50 ps hold time was met by buffers on every input.
# Each port gate is hung higher in its branch instead, so that the SRAM is
# clocked ahead of its input flops. A gate is hung only on a net that a
# strong tree buffer drives, since its wire slows every sink of that net.
# Buffers left without loads are removed.
proc clock_driver {net} {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            return [$term getInst]
        }
    }
    return ""
}

proc is_clock_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

set lifted 0
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
        if {![string match *clk [[$term getMTerm] getName]]} continue
        set gate [clock_driver [$term getNet]]
        while {$gate ne "" && [is_clock_buffer $gate]} {
            set gate [clock_driver [[$gate findITerm A] getNet]]
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: no port gate found for [$inst getName]/[[$term getMTerm] getName]"
        }
        set clock_term [$gate findITerm CLK]
        set net [$clock_term getNet]
        for {set level 0} {$level < $sram_gate_lift} {incr level} {
            set driver [clock_driver $net]
            if {$driver eq "" || ![is_clock_buffer $driver]} break
            set upper [[$driver findITerm A] getNet]
            set upper_driver [clock_driver $upper]
            if {$upper_driver eq "" || [lsearch -exact $sram_gate_drivers [[$upper_driver getMaster] getName]] < 0} break
            set net $upper
        }
        if {$net ne [$clock_term getNet]} {
            $clock_term disconnect
            $clock_term connect $net
            incr lifted
        }
    }
}

set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} { $term disconnect }
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}
puts "cts: $lifted SRAM port gates hung up to $sram_gate_lift levels higher, $removed tree buffers without loads removed"

# ============================================================================
# Delay pads of the root tree
# ============================================================================

# On the free-running tree, a buffer whose only load is another tree buffer
# a few microns away is a delay pad that toggles at the full clock rate. A
# BUFx4 pad is made a BUFx2, which takes half the internal energy and is
# about 9 ps faster into one buffer input at SS. Pads in front of a register on a port path,
# directly or behind clock gates, are kept, since the port budgets count from
# the mean arrival.
set port_flops {}
foreach pin [hook port_registers] {
    dict set port_flops [string map {\\ {}} [file dirname $pin]] 1
}
proc sinks_behind {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$current getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            set inst [$term getInst]
            if {[is_clock_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } else {
                lappend found [string map {\\ {}} [$inst getName]]
            }
        }
    }
    return $found
}
proc feeds_port_flop {net} {
    foreach name [sinks_behind $net] {
        if {[dict exists $::port_flops $name]} { return 1 }
    }
    return 0
}
set pads 0
set kept 0
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        if {![is_clock_buffer $inst]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend queue $output
        set loads [lsearch -all -inline -not [lmap load [$output getITerms] {
            expr {[$load getIoType] eq "INPUT" ? $load : ""}
        }] ""]
        if {[llength $loads] != 1} continue
        set next [[lindex $loads 0] getInst]
        if {![is_clock_buffer $next]} continue
        lassign [$inst getLocation] x0 y0
        lassign [$next getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > $clock_pad_reach * $dbu} continue
        if {[[$inst getMaster] getName] ne $clock_pad_from} continue
        if {[feeds_port_flop $output]} {
            incr kept
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $clock_pad_buffer]
        incr pads
    }
}
puts "cts: $pads delay pads of the root tree made $clock_pad_buffer, $kept in front of port registers kept ([dict size $port_flops] port registers)"

# ============================================================================
# Trunk rule
# ============================================================================

# Trunk nets are those of the free-running tree that drive only buffers,
# inverters and clock gates, from the clock port to the lane gates.
proc trunk_nets {} {
    set found {}
    set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set next  {}
        set leaf  0
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            } elseif {![string match ICG* $master]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend found $net
            lappend queue {*}$next
        }
    }
    return $found
}

create_ndr -name clock_trunk \
    -width   [dict get $trunk_rule width] \
    -spacing [dict get $trunk_rule spacing]

set trunk [trunk_nets]
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
hook trunk_layers [lmap net $trunk { $net getName }] $trunk_layers
puts "cts: [llength $trunk] trunk nets"

# ============================================================================
# Early leaves
# ============================================================================

# In shift mode every flop is a port register, so a leaf whose registers all
# arrive well before the mean breaks the port skew limit. Such a leaf gets a
# buffer in front of its registers, which delays them by one stage.
if {$early_leaf_limit ne ""} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set leaves {}
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set padded 0
    record_added 5_1_cts tree {
        dict for {net sinks} $leaves {
            set latest [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 1 }]]
            if {$latest > $mean - $early_leaf_limit} continue
            insert_buffer -load_pins [lmap sink $sinks { lindex $sink 0 }] -buffer_cell $early_leaf_buffer \
                -buffer_name early_leaf_$padded -net_name early_leaf_$padded
            puts [format "cts: leaf %s of %d registers padded, latest %.1f ps against a mean of %.1f ps" \
                $net [llength $sinks] $latest $mean]
            incr padded
        }
    }
    puts "cts: $padded early leaves padded"
    unset_propagated_clock [all_clocks]
}

# The tree before repair, for the record of hold causes
save_stage 5_0_tree

# ============================================================================
# Post-tree repair
# ============================================================================

# The constraints are read again with the tree built, so that every port
# delay counts from the register nearest the mean clock arrival.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
record_added 5_1_cts setup {
    repair_timing -setup -setup_margin $setup_margin
}
record_added 5_1_cts hold {
    repair_timing -hold -hold_margin $hold_margin
}

detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage 5_1_cts {slow fast}

save_stage 5_1_cts
