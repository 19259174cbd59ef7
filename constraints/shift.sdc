# ============================================================================
# shift.sdc : scan shift mode constraints (ps, fF)
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# scan_en holds every clock gate open, the divider's included, so the
# register file shifts on core_clk and reg_clk is not defined.
create_clock -name core_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are characterized at the typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk interfaces
# ============================================================================

set core_reference [at_mean_arrival core_clk]

# Every port, scan included
set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$core_reference -max 3000 $data_inputs
set_input_delay  {*}$core_reference -min 0    $data_inputs
set_output_delay {*}$core_reference -max 3000 [all_outputs]
set_output_delay {*}$core_reference -min 0    [all_outputs]
