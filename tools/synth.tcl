# ============================================================================
# synth.tcl : gatesyn synthesis at the slow corner
# ============================================================================

if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

set output   $::env(SYNTH_OUTPUT)
set sources  $::env(SYNTH_RTL)
set top      $::env(SYNTH_TOP)
file mkdir $output

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach liberty $liberty_slow {
    read_liberty $liberty
}
set_dont_use $dont_use_synthesis
source $platform/setRC.tcl

# ============================================================================
# Design
# ============================================================================

read_rtl -top $top {*}$sources
set_reset_inputs rst_n

# Units stay modules, so that every cell name begins with its unit's path
# for cell counts, floorplan queries and path reports.
set_keep_hierarchy {*}$synthesis_units

# Registers keep their names, places and polarity, so that the layout can be
# proved register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates that the RTL instantiates stay as written, including any that
# are always enabled.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ============================================================================
# Build
# ============================================================================

synthesize -stages $output/stages

report_results                > $output/results.rpt
report_cell_usage             > $output/cell_usage.rpt
report_design_area            > $output/area.rpt
report_checks -path_count 20  > $output/paths.rpt
report_wns                    > $output/wns.rpt
report_tns                    > $output/tns.rpt

write_netlist -flat -paths $output/$top.v
