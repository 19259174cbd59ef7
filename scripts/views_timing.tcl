# ============================================================================
# views_timing.tcl : one timing model read with hand-off constraints
# ============================================================================

read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_TOP)
read_sdc -echo $::env(VIEW_SDC)

# ============================================================================
# Constraints
# ============================================================================

puts "BEGIN check_setup"
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks
puts "END check_setup"

# ============================================================================
# Arcs of the model
# ============================================================================

set block [get_cells $::env(VIEW_INSTANCE)]
set clock_pin [get_pins -of_objects $block -filter "name == clk"]
foreach pin [get_pins -of_objects $block] {
    set roles {}
    if {$pin ne $clock_pin} {
        foreach edge [get_timing_edges -from $clock_pin -to $pin] {
            lappend roles [string map {" " _} [$edge role]]
        }
    }
    puts "ARC [get_property $pin lib_pin_name] [get_property $pin direction] [lsort -unique $roles]"
}

# ============================================================================
# Slack at every endpoint
# ============================================================================

foreach side {max min} {
    puts "BEGIN ends $side"
    report_checks -path_delay $side -format end -group_path_count 100000 -endpoint_path_count 1 -digits 1
    puts "END ends $side"
}

puts "DONE"
