# ============================================================================
# common.tcl : reading views and writing stage checkpoints
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build    $::env(FLOW_BUILD)
set threads  $::env(FLOW_THREADS)
set_thread_count $threads

# ============================================================================
# Units
# ============================================================================

# The floorplan column of a cell, from its instance path
proc unit_of {name} {
    if {[regexp $::lane_pattern $name -> index]} {
        return lane$index
    }
    foreach pattern $::register_patterns {
        if {[regexp $pattern $name]} {
            return registers
        }
    }
    return centre
}

# ============================================================================
# Views
# ============================================================================

proc read_views {} {
    global tech_lef cell_lefs macro_lefs liberty_slow
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach liberty $liberty_slow {
        read_liberty $liberty
    }
}

# Views, the previous stage's database, constraints and wire values
proc open_stage {checkpoint} {
    global build platform dont_use_layout signal_layers clock_layers
    read_views
    read_db $build/$checkpoint.odb
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    set_dont_use $dont_use_layout
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ============================================================================
# Checkpoints
# ============================================================================

# The database serves the next stage; the DEF and netlist serve the open
# tools and checks, which cannot read this database.
proc save_stage {checkpoint} {
    global build
    write_db $build/$checkpoint.odb
    write_def $build/$checkpoint.def
    write_verilog $build/$checkpoint.v
}
