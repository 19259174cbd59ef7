# ============================================================================
# floorplan.tcl : die, unit columns, macros, taps, pins and spare cells
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {round(double($value) / $step) * $step} }
proc snap_up {value step} { expr {ceil(double($value) / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor(double($value) / $step + 1e-9) * $step} }

# ============================================================================
# Areas
# ============================================================================

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Each flop grows by its scan twin before placement starts.
set scan_growth {}
foreach {plain scan} $scan_map {
    foreach flavour $flavours {
        set plain_master [[ord::get_db] findMaster ${plain}_ASAP7_75t_$flavour]
        set scan_master  [[ord::get_db] findMaster ${scan}_ASAP7_75t_$flavour]
        dict set scan_growth ${plain}_ASAP7_75t_$flavour \
            [expr {[master_area $scan_master] - [master_area $plain_master]}]
    }
}

set cell_area  0.0
set macro_area 0.0
set unit_area  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        if {[dict exists $scan_growth [$master getName]]} {
            set area [expr {$area + [dict get $scan_growth [$master getName]]}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
    set unit [unit_of [$inst getName]]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# ============================================================================
# Die
# ============================================================================

# Heights are whole multiples of eight rows, which also puts the macros' M4
# pins on the M4 track grid when they sit flush with the north edge.
set height_step 2.160
set width_step  0.432

# A frozen floorplan takes its die, macro places and pins from an earlier
# release's layout, so that the block drops into the same slot.
if {$frozen_floorplan ne ""} {
    set handle [open $frozen_floorplan]
    set frozen_text [read $handle]
    close $handle
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $frozen_text -> frozen_dbu] || $frozen_dbu != $dbu} {
        error "floorplan: $frozen_floorplan is not in units of $dbu per um"
    }
    if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $frozen_text -> die_x die_y]} {
        error "floorplan: no die in $frozen_floorplan"
    }
    set width  [expr {double($die_x) / $dbu}]
    set height [expr {double($die_y) / $dbu}]
} elseif {$die_width ne "" && $die_height ne ""} {
    set width  $die_width
    set height $die_height
} else {
    set tap_area [master_area [[ord::get_db] findMaster $tap_master]]
    set core     [expr {($cell_area + $macro_area) / $core_utilization}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set height [snap [expr {sqrt($core / $die_aspect)}] $height_step]
        set width  [snap_up [expr {$core / $height}] $width_step]
        set taps   [expr {($height / $row_height) * (ceil($width / $tap_distance) + 2)}]
        set core   [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
    }
}

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height] -site $site_name
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
    $width $height $cell_area $macro_area]

# ============================================================================
# Unit columns
# ============================================================================

# West to east: register file, lanes 0 and 1, ingest and packer between the
# staging SRAMs, lanes 2 and 3. Each column is as wide as its cells and
# macros need at the starting utilization, and the centre takes the rest.
proc column_width {units} {
    set area 0.0
    foreach unit $units {
        if {[dict exists $::unit_area $unit]} {
            set area [expr {$area + [dict get $::unit_area $unit]}]
        }
    }
    snap [expr {$area / $::core_utilization / $::height}] $::width_step
}

set lanes [lsort -unique [lmap unit [dict keys $unit_area] {
    if {[regexp {^lane([0-9]+)$} $unit -> index]} { set index } else { continue }
}]]
set lane_count [llength $lanes]
# The settings may name the lanes west of the centre column. By default the
# first half of the lanes lie west of it.
if {$west_lanes eq ""} {
    set west_lanes [lrange $lanes 0 [expr {$lane_count / 2 - 1}]]
}
set east_lanes {}
foreach lane $lanes {
    if {$lane ni $west_lanes} {
        lappend east_lanes $lane
    }
}
foreach lane $west_lanes {
    if {$lane ni $lanes} {
        error "floorplan: west lane $lane is not among the netlist's lanes $lanes"
    }
}

set x 0.0
set columns {}
dict set columns registers [list $x [set x [expr {$x + [column_width {registers}]}]]]
foreach lane $west_lanes {
    dict set columns lane$lane [list $x [set x [expr {$x + [column_width lane$lane]}]]]
}
set centre_west $x
set x $width
foreach lane [lreverse $east_lanes] {
    dict set columns lane$lane [list [expr {$x - [column_width lane$lane]}] $x]
    set x [lindex [dict get $columns lane$lane] 0]
}
set centre_east $x
dict set columns centre [list $centre_west $centre_east]

# ============================================================================
# Macros
# ============================================================================

# Every macro pin is on M4 along the macro's west edge, so R0 faces the pins
# west and MY faces them east.
proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

proc srams_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc sram_size {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Staging SRAMs flush with the south edge at the flanks of the centre column,
# pins facing the ingest logic between them
lassign [srams_of fakeram_256x64] staging_west staging_east
lassign [sram_size $staging_west] staging_width staging_height
set staging_west_x [snap_up $centre_west $site_width]
set staging_east_x [snap_down [expr {$centre_east - $staging_width}] $site_width]
place_sram $staging_west $staging_west_x 0 MY
place_sram $staging_east $staging_east_x 0 R0
set pin_field_west [expr {$staging_west_x + $staging_width + $macro_halo_pins + $macro_pin_band}]
set pin_field_east [expr {$staging_east_x - $macro_halo_pins - $macro_pin_band}]

# Lane SRAMs flush with the north edge at the outer side of their lane's
# column, pins facing the lane logic towards the centre
foreach inst [srams_of fakeregfile_128x64] {
    set lane [unit_of [$inst getName]]
    lassign [dict get $columns $lane] column_west column_east
    lassign [sram_size $inst] sram_width sram_height
    set y [expr {$height - $sram_height}]
    if {[lsearch $west_lanes [string range $lane 4 end]] >= 0} {
        place_sram $inst [snap_up $column_west $site_width] $y MY
    } else {
        place_sram $inst [snap_down [expr {$column_east - $sram_width}] $site_width] $y R0
    }
}

# A frozen floorplan's macros stand where they stood, and the columns follow
# their edges as in the release that froze them.
if {$frozen_floorplan ne ""} {
    set frozen_macros {}
    foreach line [split $frozen_text "\n"] {
        if {[regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> name master x y orient]
                && $master in $macro_names} {
            dict set frozen_macros $name [list $x $y [dict get {N R0 FN MY S R180 FS MX} $orient]]
        }
    }
    set edges {}
    foreach inst [concat [srams_of fakeram_256x64] [srams_of fakeregfile_128x64]] {
        set name [$inst getName]
        if {![dict exists $frozen_macros $name]} {
            error "floorplan: $name has no place in $frozen_floorplan"
        }
        lassign [dict get $frozen_macros $name] x y orient
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        dict set edges $name [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
    if {[dict size $frozen_macros] != [dict size $edges]} {
        error "floorplan: $frozen_floorplan has [dict size $frozen_macros] macros, the netlist [dict size $edges]"
    }

    proc macro_edge {inst side} {
        lindex [dict get $::edges [$inst getName]] [expr {$side eq "west" ? 0 : 1}]
    }
    set lane_srams {}
    foreach inst [srams_of fakeregfile_128x64] {
        dict set lane_srams [unit_of [$inst getName]] $inst
    }
    set columns {}
    set x 0.0
    set unit registers
    foreach lane $west_lanes {
        set edge [macro_edge [dict get $lane_srams lane$lane] west]
        dict set columns $unit [list $x $edge]
        set x $edge
        set unit lane$lane
    }
    set centre_west [macro_edge $staging_west west]
    set centre_east [macro_edge $staging_east east]
    dict set columns $unit [list $x $centre_west]
    dict set columns centre [list $centre_west $centre_east]
    set x $centre_east
    foreach lane $east_lanes {
        set edge [expr {$lane eq [lindex $east_lanes end] ? $width : [macro_edge [dict get $lane_srams lane$lane] east]}]
        dict set columns lane$lane [list $x $edge]
        set x $edge
    }
    puts "floorplan: [dict size $edges] macros placed as in $frozen_floorplan"
}

dict for {name span} $columns {
    puts [format "floorplan: column %-10s %8.3f to %8.3f um" $name {*}$span]
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_sides -halo_width_y $macro_halo_sides

# ============================================================================
# Pins
# ============================================================================

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]
}

# A frozen floorplan's signal pins are copied shape for shape, and so are a
# frozen abstract's when only the pins are frozen.
if {$frozen_floorplan eq "" && $frozen_pins ne ""} {
    set tech [[ord::get_db] getTech]
    set handle [open $frozen_pins]
    set abstract_text [read $handle]
    close $handle
    set copied 0
    foreach {- name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $abstract_text] {
        if {![string match "*USE SIGNAL ;*" $body]} continue
        if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x0 y0 x1 y1]} {
            error "floorplan: unread pin $name in $frozen_pins"
        }
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            error "floorplan: $frozen_pins has pin $name, which the netlist lacks"
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$tech findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1]
        $pin setPlacementStatus PLACED
        incr copied
    }
    if {$copied != [llength [$block getBTerms]]} {
        error "floorplan: $copied pins copied for [llength [$block getBTerms]] ports"
    }
    puts "floorplan: $copied pins copied from $frozen_pins"
} elseif {$frozen_floorplan eq ""} {
    set centre [expr {($pin_field_west + $pin_field_east) / 2}]
    set field  [expr {min($pin_field_east - $pin_field_west, 40.0) / 2}]
    set span   [format "%.3f-%.3f" [expr {$centre - $field}] [expr {$centre + $field}]]

    set_io_pin_constraint -region bottom:$span -pin_names [port_names {s_axis_* clk}]
    set_io_pin_constraint -region top:$span    -pin_names [port_names {m_axis_*}]
    set_io_pin_constraint -region left:*       -pin_names [port_names {s_axil_* rst_n reg_clk_phase}]
    set_io_pin_constraint -region right:*      -pin_names [port_names {scan_*}]

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
    set tech [[ord::get_db] getTech]
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $frozen_text -> pins_text]} {
        error "floorplan: no pins in $frozen_floorplan"
    }
    set frozen_pins 0
    foreach entry [lrange [split [string map [list "\n    - " \x01] $pins_text] \x01] 1 end] {
        if {[string match "*+ SPECIAL*" $entry]} continue
        if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;\s*$} \
                $entry -> name layer x0 y0 x1 y1 px py]} {
            error "floorplan: unread pin in $frozen_floorplan: [string range $entry 0 60]"
        }
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            error "floorplan: $frozen_floorplan has pin $name, which the netlist lacks"
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$tech findLayer $layer] \
            [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]
        $pin setPlacementStatus PLACED
        incr frozen_pins
    }
    if {$frozen_pins != [llength [$block getBTerms]]} {
        error "floorplan: $frozen_pins pins copied for [llength [$block getBTerms]] ports"
    }
    puts "floorplan: $frozen_pins pins copied from $frozen_floorplan"
}

# ============================================================================
# Spare cells
# ============================================================================

# Spare groups are placed and fixed here, before the scan swap and global
# placement, so that the logic places around them, and after the pins, which
# stay where they were without spares. Their place comes from the
# rows, the macro keep-outs and the unit columns.
set db [ord::get_db]

# Group size from the cells of its rows
set spare_width 0.0
foreach row $spare_rows {
    set row_width 0.0
    foreach entry $row {
        set master [$db findMaster [lindex $entry 0]_ASAP7_75t_R]
        if {$master eq "NULL"} {
            error "floorplan: no spare cell [lindex $entry 0]"
        }
        set row_width [expr {$row_width + double([$master getWidth]) / $dbu}]
    }
    set spare_width [expr {max($spare_width, $row_width)}]
}
set spare_height [expr {[llength $spare_rows] * $row_height}]
# Farthest a cell of the group lies from the group's centre
set spare_spread [expr {($spare_width + $spare_height) / 2}]

# Keep-outs: each macro with its halo and the band in front of its pins
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu - $macro_halo_sides}]
    set x1 [expr {double([$box xMax]) / $dbu + $macro_halo_sides}]
    set y0 [expr {double([$box yMin]) / $dbu - $macro_halo_sides}]
    set y1 [expr {double([$box yMax]) / $dbu + $macro_halo_sides}]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {$x1 + $macro_pin_band}]
    } else {
        set x0 [expr {$x0 - $macro_pin_band}]
    }
    lappend keepouts [list $x0 $y0 $x1 $y1]
}

proc in_keepout {x y {pad_x 0.0} {pad_y 0.0}} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $pad_x && $x < $x1 + $pad_x && $y > $y0 - $pad_y && $y < $y1 + $pad_y} {
            return $box
        }
    }
    return ""
}

# A group centre inside the core and outside every keep-out: pushed out of a
# keep-out sideways to the nearer edge that stays in the core
proc spare_spot {x y} {
    set half_x [expr {$::spare_width / 2 + 0.2}]
    set half_y [expr {$::spare_height / 2}]
    set x [expr {min(max($x, $half_x), $::width - $half_x)}]
    set y [expr {min(max($y, $half_y), $::height - $half_y)}]
    for {set tries 0} {$tries < 4} {incr tries} {
        set box [in_keepout $x $y $half_x $half_y]
        if {$box eq ""} {
            return [list $x $y]
        }
        lassign $box x0 y0 x1 y1
        set west [expr {$x0 - $half_x}]
        set east [expr {$x1 + $half_x}]
        if {$west < $half_x || ($east <= $::width - $half_x && $east - $x < $x - $west)} {
            set x $east
        } else {
            set x $west
        }
    }
    error "floorplan: no spare spot near $x $y"
}

# Staggered grid of three lines. With lines dy apart and groups dx apart on
# each line, every point lies within dx/4 + dy/2 of a group, and the outer
# lines reach the core's edge within dx/2 + the edge distance. Both equal the
# grid reach when dy = (2 reach + height) / 4 and dx = 4 reach - 2 dy.
set reach [expr {$spare_grid_reach}]
set grid_dy [expr {(2 * $reach + $height) / 4}]
set grid_dx [expr {4 * $reach - 2 * $grid_dy}]
set centres {}
foreach line {-1 0 1} {
    set y [expr {$height / 2 + $line * $grid_dy}]
    set offset [expr {$line == 0 ? $grid_dx / 2 : 0.0}]
    for {set x $offset} {$x < $width + $grid_dx / 2} {set x [expr {$x + $grid_dx}]} {
        lappend centres [spare_spot $x $y]
    }
}
set grid_groups [llength $centres]

# Points where logic may stand: every micron of the core outside the macros
# and their halos
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list \
        [expr {double([$box xMin]) / $dbu - $macro_halo_sides}] [expr {double([$box yMin]) / $dbu - $macro_halo_sides}] \
        [expr {double([$box xMax]) / $dbu + $macro_halo_sides}] [expr {double([$box yMax]) / $dbu + $macro_halo_sides}]]
}
set free_samples {}
for {set x 0.5} {$x < $width} {set x [expr {$x + 1.0}]} {
    for {set y 0.5} {$y < $height} {set y [expr {$y + 1.0}]} {
        set covered 0
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend free_samples [list $x $y]
        }
    }
}

# Groups are added at the farthest point left until every point is within
# reach of every cell of a group, with a micron in hand for the samples'
# spacing
set limit [expr {$spare_reach - $spare_spread - 1.0}]
while 1 {
    set worst -1.0
    foreach sample $free_samples {
        lassign $sample x y
        set nearest 1e9
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_sample $sample
        }
    }
    if {$worst <= $limit} break
    if {[llength $centres] > 4 * $grid_groups} {
        error "floorplan: spare groups do not reach [lindex $worst_sample 0] [lindex $worst_sample 1]"
    }
    lappend centres [spare_spot {*}$worst_sample]
}
puts [format "floorplan: %d spare groups, %d on the grid (%.2f by %.2f um), farthest point %.2f um from a group's centre, %.2f um from its farthest cell" \
    [llength $centres] $grid_groups $grid_dx $grid_dy $worst [expr {$worst + $spare_spread}]]

# ----------------------------------------------------------------------------
# Legal place of each group
# ----------------------------------------------------------------------------

# Row spans and the boxes already taken (taps, end caps, macros), by row
set row_spans {}
set row_orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
}
set taken {}
proc take {x0 y0 x1 y1} {
    lappend ::taken [list $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc span_free {x0 x1 y0 rows} {
    set row_dbu [um $::row_height]
    for {set r 0} {$r < $rows} {incr r} {
        set y [expr {$y0 + $r * $row_dbu}]
        if {![dict exists $::row_spans $y]} {
            return 0
        }
        set inside 0
        foreach span [dict get $::row_spans $y] {
            if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    set y1 [expr {$y0 + $rows * $row_dbu}]
    foreach box $::taken {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# The nearest free span to a centre: sites either side on its rows, then
# the rows above and below
proc group_place {cx cy} {
    set site [um $::site_width]
    set row_dbu [um $::row_height]
    set width_dbu [expr {int(ceil($::spare_width / $::site_width - 1e-9)) * $site}]
    set rows [llength $::spare_rows]
    set base_row [expr {round(($cy - $::spare_height / 2) / $::row_height)}]
    set base_x [expr {round(($cx - $::spare_width / 2) / $::site_width)} * $site]
    foreach row_step {0 1 -1 2 -2} {
        set y0 [expr {($base_row + $row_step) * $row_dbu}]
        for {set step 0} {$step < 400} {incr step} {
            foreach sign {1 -1} {
                set x0 [expr {$base_x + $sign * $step * $site}]
                if {[span_free $x0 [expr {$x0 + $width_dbu}] $y0 $rows]} {
                    return [list $x0 $y0]
                }
            }
        }
    }
    error "floorplan: no free rows for a spare group near $cx $cy"
}

# Clock gate outputs by name, with the database's escapes taken out
set gate_nets {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict for {column gate} $spare_clock_gates {
        if {$name eq $gate} {
            dict set gate_nets $column [[$inst findITerm GCLK] getNet]
        }
    }
}
dict for {column gate} $spare_clock_gates {
    if {![dict exists $gate_nets $column]} {
        error "floorplan: no clock gate $gate for the spares of column $column"
    }
}

proc column_at {x} {
    dict for {name span} $::columns {
        lassign $span x0 x1
        if {$x >= $x0 && $x < $x1} {
            return $name
        }
    }
    error "floorplan: no column at $x um"
}

# Groups are numbered west to east, then south to north
set places {}
foreach centre $centres {
    lassign [group_place {*}$centre] x0 y0
    lappend places [list $x0 $y0]
    take $x0 $y0 [expr {$x0 + [um $spare_width] + [um $site_width]}] [expr {$y0 + [llength $spare_rows] * [um $row_height]}]
}
set places [lsort -integer -index 1 $places]
set places [lsort -integer -index 0 $places]

set group 0
set spare_cells 0
set spare_area 0.0
foreach place $places {
    lassign $place x0 y0
    set prefix [format "spare_%02d" $group]
    set column [column_at [expr {(double($x0) / $dbu) + $spare_width / 2}]]
    set high [odb::dbNet_create $block ${prefix}_high]
    set low  [odb::dbNet_create $block ${prefix}_low]
    set counts {}
    set y $y0
    foreach row $spare_rows {
        set x $x0
        foreach entry $row {
            lassign $entry cell kind
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            set master [$db findMaster ${cell}_ASAP7_75t_R]
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}${index}]
            $inst setOrient [dict get $row_orients $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach term [$inst getITerms] {
                if {[$term getSigType] in {POWER GROUND}} continue
                set pin [[$term getMTerm] getName]
                if {$kind eq "tiehi" && $pin eq "H"} {
                    $term connect $high
                } elseif {$kind eq "tielo" && $pin eq "L"} {
                    $term connect $low
                } elseif {$kind eq "flop" && $pin eq "CLK"} {
                    $term connect [dict get $gate_nets $column]
                } elseif {[$term isInputSignal]} {
                    $term connect [expr {$kind in $spare_high_kinds ? $high : $low}]
                }
            }
            # Repair may neither use nor resize a spare gate. The flop stays
            # free for the tree builder, which stops on a fixed sink.
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            set x [expr {$x + [$master getWidth]}]
            incr spare_cells
            set spare_area [expr {$spare_area + [master_area $master]}]
        }
        set y [expr {$y + [um $row_height]}]
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    puts [format "floorplan: %s at %.3f %.3f um in column %s" $prefix [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $column]
    incr group
}
puts [format "floorplan: %d spare cells in %d groups, %.2f um2" $spare_cells $group $spare_area]

# ============================================================================
# Checkpoint
# ============================================================================

set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
puts [format "floorplan: utilization %.1f%% before the scan swap" [expr {100.0 * $placed_area / $core_area}]]

save_stage 1_floorplan
