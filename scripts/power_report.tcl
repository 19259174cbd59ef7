# ============================================================================
# power_report.tcl : typical-corner power of one activity window
# ============================================================================

set platform    $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set lef_dir     $platform/lef

# ============================================================================
# Views
# ============================================================================

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
}

# TT views of every flavour, SRAM views last because the first file sets the
# units. The SRAM Liberty is typical only, so it serves unchanged.
foreach flavour {RVT LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $library_dir/$macro.lib
}

# ============================================================================
# Design and parasitics
# ============================================================================

read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "POWER parasitics: SPEF $::env(POWER_SPEF)"
} else {
    estimate_parasitics -placement
    puts "POWER parasitics: placement estimate"
}

# ============================================================================
# Activity and power
# ============================================================================

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6

# ============================================================================
# Lane occupancy
# ============================================================================

# A lane gate is enabled while its lane holds a slice, so the duty of the
# enable is the lane's busy share of the window.
foreach cell [get_cells *u_lane_gate.u_cell] {
    set enable [get_pins -of_objects $cell -filter "name == ENA"]
    puts "POWER lane gate [get_full_name $cell] [get_property $enable activity]"
}

# ============================================================================
# Power by instance
# ============================================================================

# Fill and taps are listed too, so that the instances add up to the total
set instances [get_cells *]
report_power -instances $instances -digits 6 > $::env(POWER_INSTANCES)
puts "POWER instances [llength $instances] in $::env(POWER_INSTANCES)"
