# ============================================================================
# layout_hooks.tcl : layout tool options and steps of its own
# ============================================================================

namespace eval hook {}

# ============================================================================
# Options
# ============================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and port registers must stay near the mean arrival.
set hook::options [dict create \
    clock_tree_synthesis [list -max_skew $::clock_skew_limit] \
]

# ============================================================================
# Steps
# ============================================================================

# Trunk nets keep to their layers in both routers
proc hook::trunk_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# ============================================================================
# Port-register skew
# ============================================================================

# Clock pins of the flops that a port path starts or ends at, by name. Clock
# gates and SRAMs are no sinks of the tree and are left out, and so is
# scan_en, which reaches every flop but is held by case analysis in
# functional mode.
proc hook::port_registers {} {
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ni {clk scan_en}} {
            lappend inputs $port
        }
    }
    set pins [concat \
        [get_fanout -from $inputs -endpoints_only] \
        [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only]]
    set clock_pins {}
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell] || ![string match SDFH* [get_property $cell ref_name]]} continue
        dict set clock_pins [get_full_name $cell]/CLK 1
    }
    dict keys $clock_pins
}

# Rising clock arrivals at a pin object by clock, midway between early and
# late
proc hook::clock_arrivals {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set found {}
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict set found $clock [expr {($early + $late) / 2}]
    }
    return $found
}

# ============================================================================
# GDS
# ============================================================================
