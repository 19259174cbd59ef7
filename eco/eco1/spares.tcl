# ============================================================================
# spares.tcl : ECO 1 logic mapped onto spare cells
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

# The release's final database, read from its own build folder. Every
# result goes to the ECO's folder.
set release $::env(ECO_RELEASE_BUILD)
set stage   9_1_spares
set reports $build/reports
file mkdir $reports

read_views {slow fast}
read_db $release/8_1_final.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# ============================================================================
# Queries
# ============================================================================

# Flattened names keep their brackets escaped in the database.
proc instance {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "spares: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# The cell that drives an input pin, which must be of the given kind
proc driver {inst pin kind} {
    set net [pin_net $inst $pin]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
            set master [[$source getMaster] getName]
            if {![string match $kind $master]} {
                error "spares: [$inst getName]/$pin is driven by $master, not $kind"
            }
            return $source
        }
    }
    error "spares: [$inst getName]/$pin has no driver"
}

proc same_net {inst pin net} {
    if {[pin_net $inst $pin] ne $net} {
        error "spares: [$inst getName]/$pin is not on [$net getName]"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Spare choice
# ============================================================================

# A spare gate of the given group member (nand0, nor1 and so on) from the
# group nearest to the cells that it will serve. A group's flop stays free.
set taken {}

proc take_spare {members near} {
    set x 0
    set y 0
    foreach inst $near {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    set x [expr {$x / [llength $near]}]
    set y [expr {$y / [llength $near]}]

    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group member]} continue
        if {$member ni $members || [$inst getName] in $::taken} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spares: no free spare among $members"
    }
    lappend ::taken [$best getName]
    return $best
}

# ============================================================================
# Edits
# ============================================================================

# Every net that gains or loses a pin is listed, since each one is routed
# again. A spare input leaves its tie net, which is listed too.
set changed {}
set gate_list {}

proc note_net {net} {
    if {[$net getName] ni $::changed} {
        lappend ::changed [$net getName]
    }
}

# Spare gates and their tie nets are do-not-touch, which the database
# enforces on every connection. The mark is lifted for the edit alone.
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        note_net $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    note_net $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "spares: net $name exists"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Connects a spare gate: inputs in pin order, then the output to a new net
proc use_spare {spare inputs output purpose} {
    foreach {pin net} $inputs {
        move_pin $spare $pin $net
    }
    set net [new_net $output]
    move_pin $spare Y $net
    lassign [centre $spare] x y
    lappend ::gate_list [list [$spare getName] [[$spare getMaster] getName] $inputs $output \
        [format %.3f [expr {$x / 1000.0}]] [format %.3f [expr {$y / 1000.0}]] $purpose]
    return $net
}

# ============================================================================
# ITERATIONS: a count of 0 stores 16
# ============================================================================

# Bit 0 took (d == 0) | (d[0] & ~d[4]) and now takes d[0] & ~d[4]. The OR
# term of its OA211 moves from the zero test of d[3:1] to d[4], which the
# gate's own ~d[4] input then cancels. Bit 4 took d[4] and now takes
# d[4] | (d[3:0] == 0), from two spare NAND gates.
set capture  u_register_file.u_write_capture.data_out
set count_0  [instance {u_register_file.u_configuration.data_out[36]$_DFFE_PP_}]
set count_4  [instance {u_register_file.u_configuration.data_out[40]$_DFFE_PP_}]
set data_0   [instance "$capture\[2\]\$_DFF_P_"]
set data_4   [instance "$capture\[6\]\$_DFF_P_"]

set select_0 [driver $count_0 D AO32x1*]
set value_0  [driver $select_0 A1 OA211x2*]
set select_4 [driver $count_4 D AO221x1*]

set data_0_n    [pin_net $data_0 QN]
set data_4_n    [pin_net $data_4 QN]
set data_4_p    [pin_net $select_4 B1]
set zero_3_to_1 [pin_net $value_0 A2]
same_net $value_0 B $data_4_n
same_net [driver $select_4 B1 INVx*] A $data_4_n

move_pin $value_0 A2 $data_4_p

set near [list $value_0 $select_4 $data_0 $data_4]
set nand_low  [take_spare {nand0 nand1} $near]
set nand_high [take_spare {nand0 nand1} $near]
set low_zero_n [use_spare $nand_low  [list A $zero_3_to_1 B $data_0_n] eco1_iterations_zero_n \
    "low when written bits 3 to 0 are 0"]
set bit_4      [use_spare $nand_high [list A $data_4_n B $low_zero_n] eco1_iterations_bit4 \
    "written bit 4 or bits 3 to 0 all 0"]
move_pin $select_4 B1 $bit_4

# ============================================================================
# CONTROL.clear also clears STATUS.malformed
# ============================================================================

# The flag's hold term took ~status_clear_pulse and now takes
# ~status_clear_pulse & ~clear_pulse, from a spare AND gate.
set flag         [instance {u_register_file.malformed_status$_SDFF_PP0_}]
set status_clear [instance {u_register_file.status_clear_pulse$_SDFF_PP0_}]
set clear        [instance {u_register_file.clear_pulse$_SDFF_PP0_}]

set flag_next [driver $flag D AO32x1*]
same_net $flag_next A3 [pin_net $status_clear QN]

set near [list $flag_next $status_clear $clear]
set and_keep [take_spare {and0} $near]
set keep [use_spare $and_keep [list A [pin_net $status_clear QN] B [pin_net $clear QN]] eco1_malformed_keep \
    "high when neither clear pulse is high"]
move_pin $flag_next A3 $keep

# ============================================================================
# ID version 0x02
# ============================================================================

# Read data bit 8 took the ID address decode through a NOR2, whose input
# moves to the gate's other input, so that it inverts that alone. Bit 9
# gains the decode through a spare NOR2 and inverter ahead of its OA21.
set read_8 [instance {u_register_file.u_read_data.data_out[8]$_DFF_P_}]
set read_9 [instance {u_register_file.u_read_data.data_out[9]$_DFF_P_}]

set next_8   [driver $read_8 D NOR2x1*]
set merge_8  [driver $next_8 B OA211x2*]
set decode_8 [driver $merge_8 C NOR2x1*]
set id_read  [pin_net $decode_8 A]
set others_8 [pin_net $decode_8 B]
set next_9   [driver $read_9 D OA21x2*]
set others_9 [pin_net $next_9 A1]

move_pin $decode_8 A $others_8

set near [list $decode_8 $next_9 [driver $decode_8 B AO332x1*] [driver $next_9 A1 AO332x1*]]
set nor_9 [take_spare {nor0 nor1} $near]
set inv_9 [take_spare {inv0 inv1} [list $nor_9]]
set bit_9_n [use_spare $nor_9 [list A $others_9 B $id_read] eco1_read_bit9_n "low for ID or the other bit 9 sources"]
set bit_9   [use_spare $inv_9 [list A $bit_9_n] eco1_read_bit9 "read data bit 9 with the ID version bit"]
move_pin $next_9 A1 $bit_9

# ============================================================================
# Unrouted changed nets
# ============================================================================

# Each changed net loses its wires and is routed again whole by the next
# stage. No other net is touched.
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ============================================================================
# Records
# ============================================================================

set handle [open $reports/$stage.nets w]
puts $handle [join [lsort $changed] "\n"]
close $handle

set handle [open $reports/$stage.gates w]
puts $handle [format "%-20s %-22s %-9s %-9s %s" Instance Cell "x (um)" "y (um)" Inputs]
foreach gate $gate_list {
    lassign $gate name master inputs output x y purpose
    set pins {}
    foreach {pin net} $inputs {
        lappend pins "$pin=[$net getName]"
    }
    puts $handle [format "%-20s %-22s %-9s %-9s %s -> Y=%s (%s)" $name $master $x $y [join $pins " "] $output $purpose]
}
close $handle

puts "spares: [llength $gate_list] spare gates used, [llength $changed] nets changed"
puts "spares: [join $taken { }]"

save_stage $stage
