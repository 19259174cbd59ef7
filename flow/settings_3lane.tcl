# ============================================================================
# settings_3lane.tcl : settings of the three-lane derivative
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ============================================================================
# Floorplan
# ============================================================================

# Outline fixed from the derivative's first synthesis: 6,062.3 um2 of cells
# with their scan growth and 2,247.2 um2 of macros over 52% starting
# utilization, 5:1, the height a whole multiple of eight rows.
set die_width              287.712
set die_height             56.160

# Lanes west of the centre column, west to east. The rest lie east of it.
set west_lanes             {0 1}

# The derivative keeps the pins of its own committed abstract.
set frozen_pins            views/3lane/griselinia_cs.lef

# ============================================================================
# Spare cells
# ============================================================================

set spare_clock_gates {
    lane0     {g_lane[0].u_lane.u_config_gate.u_cell}
    lane1     {g_lane[1].u_lane.u_config_gate.u_cell}
    lane2     {g_lane[2].u_lane.u_config_gate.u_cell}
    centre    {u_slice_ingest.u_header.u_gate.u_cell}
    registers {u_register_file.u_configuration.u_gate.u_cell}
}
