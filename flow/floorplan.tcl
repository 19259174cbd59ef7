# ============================================================================
# floorplan.tcl : die, unit columns, macros, pins and taps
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

if {$die_width ne "" && $die_height ne ""} {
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
set west_lanes [lrange $lanes 0 [expr {$lane_count / 2 - 1}]]
set east_lanes [lrange $lanes [expr {$lane_count / 2}] end]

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

dict for {name span} $columns {
    puts [format "floorplan: column %-10s %8.3f to %8.3f um" $name {*}$span]
}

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

set centre [expr {($pin_field_west + $pin_field_east) / 2}]
set field  [expr {min($pin_field_east - $pin_field_west, 40.0) / 2}]
set span   [format "%.3f-%.3f" [expr {$centre - $field}] [expr {$centre + $field}]]

set_io_pin_constraint -region bottom:$span -pin_names [port_names {s_axis_* clk}]
set_io_pin_constraint -region top:$span    -pin_names [port_names {m_axis_*}]
set_io_pin_constraint -region left:*       -pin_names [port_names {s_axil_* rst_n reg_clk_phase}]
set_io_pin_constraint -region right:*      -pin_names [port_names {scan_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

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
