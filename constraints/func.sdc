# ============================================================================
# func.sdc : functional mode constraints (ps, fF)
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 941 [get_ports clk]

# The register clock is the core clock passed by the divider's clock gate in
# every second cycle: high for one core phase, low for three.
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_gate.u_cell/GCLK]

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
# Mode
# ============================================================================

# Functional mode: the scan muxes select functional data and every clock gate
# follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set stream_outputs  [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set other_outputs   [get_ports {reg_clk_phase scan_out[*] s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  $stream_outputs
set_load 10 $other_outputs

source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk interfaces
# ============================================================================

set core_reference [at_mean_arrival core_clk]

# Slice input stream
set slice_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$core_reference -max 360 $slice_inputs
set_input_delay  {*}$core_reference -min 0   $slice_inputs
set_output_delay {*}$core_reference -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min 0   [get_ports s_axis_tready]

# Result stream
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$core_reference -max 330 [get_ports m_axis_tready]
set_input_delay  {*}$core_reference -min 0   [get_ports m_axis_tready]
set_output_delay {*}$core_reference -max 330 $result_outputs
set_output_delay {*}$core_reference -min 0   $result_outputs

# Reset, phase and scan
set control_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set control_outputs [get_ports {reg_clk_phase scan_out[*]}]
set_input_delay  {*}$core_reference -max 470.5 $control_inputs
set_input_delay  {*}$core_reference -min 0     $control_inputs
set_output_delay {*}$core_reference -max 470.5 $control_outputs
set_output_delay {*}$core_reference -min 0     $control_outputs

# ============================================================================
# reg_clk interfaces
# ============================================================================

set register_reference [at_mean_arrival reg_clk]

# Register interface
set register_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay  {*}$register_reference -max 850 $register_inputs
set_input_delay  {*}$register_reference -min 0   $register_inputs
set_output_delay {*}$register_reference -max 850 $register_outputs
set_output_delay {*}$register_reference -min 0   $register_outputs
