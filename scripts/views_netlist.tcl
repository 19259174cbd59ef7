# ============================================================================
# views_netlist.tcl : the final netlist read with hand-off constraints
# ============================================================================

foreach liberty $::env(VIEW_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
read_spef $::env(VIEW_SPEF)

puts "BEGIN sdc"
read_sdc $::env(VIEW_SDC)
puts "END sdc"

puts "BEGIN clocks"
foreach clock [all_clocks] {
    puts "[get_name $clock] [get_property $clock period]"
}
puts "END clocks"

# ============================================================================
# Constraints
# ============================================================================

puts "BEGIN check_setup"
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks
puts "END check_setup"

# ============================================================================
# Port paths
# ============================================================================

foreach side {max min} {
    puts "BEGIN ends $side"
    report_checks -path_delay $side -from [all_inputs -no_clocks] -format end -digits 1
    report_checks -path_delay $side -to [all_outputs] -format end -digits 1
    puts "END ends $side"
}

puts "DONE"
