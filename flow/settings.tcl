# ============================================================================
# settings.tcl : kit files and flow settings by stage
# ============================================================================

# ============================================================================
# Design and kit
# ============================================================================

set design                 griselinia_cs
set platform               $::env(FLOW_HOME)/platforms/asap7
set library_dir            $platform/lib/NLDM
set lef_dir                $platform/lef

# RVT is the default flavour, LVT is free where timing needs it, SLVT is not
# loaded until LVT is seen to fall short.
set flavours               {R L}

set tech_lef               $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs              [lmap flavour $flavours { string cat $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_names            {fakeram_256x64 fakeregfile_128x64}
set macro_lefs             [lmap name $macro_names { string cat $lef_dir/$name.lef }]

# Slow corner views, macros last because the first file sets the units
set liberty_slow {}
foreach flavour $flavours {
    set tag ${flavour}VT
    lappend liberty_slow \
        $library_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib \
        $library_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
}
foreach name $macro_names {
    lappend liberty_slow $library_dir/$name.lib
}

# Units kept apart in synthesis and counted against their estimates
set synthesis_units        {slice_ingest region_lane output_packer register_file reset_tree}

# Instance paths of the lanes and of the units in the west column; the
# database escapes brackets in flattened names.
set lane_pattern           {^g_lane\\?\[([0-9]+)\\?\]\.}
set register_patterns      {{^u_register_file\.} {^u_clock_divider\.} {^u_reset_tree\.} {^u_configuration_stage\.}}

# ============================================================================
# Cell choice
# ============================================================================

# Fractional-drive cells crowd their pins, as in the kit's own flow. Flops are
# kept to those with a mux-D scan twin (DFFHQN to SDFH), none with an
# asynchronous set or reset, and no latches.
set dont_use_layout {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL* SDFL*
    ICG*
}

# Synthesis maps plain RVT flops and leaves the scan twins to the scan swap.
set dont_use_synthesis     [concat $dont_use_layout {SDFH* DFFHQN*_ASAP7_75t_L}]

# ============================================================================
# Floorplan
# ============================================================================

set site_name              asap7sc7p5t
set site_width             0.054
set row_height             0.270

# Cells, taps and macros over the core at the start of placement
set core_utilization       0.52
set die_aspect             5.0

# Fixed outline in um once frozen; empty while it follows the netlist
set die_width              ""
set die_height             ""

set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25

# Macro keep-outs in um: row-free band on the pin edge and on the others, and
# a band in front of the pins held at half density for hold buffers.
set macro_halo_pins        1.08
set macro_halo_sides       1.08
set macro_pin_band         5.0
set macro_pin_band_density 50

# Pins: horizontal layer on the west and east edges, vertical on south and north
set pin_layer_horizontal   M4
set pin_layer_vertical     M5

# ============================================================================
# Power grid
# ============================================================================

set grid_rail_width        0.018
set grid_m5                {width 0.120 spacing 0.072 pitch 5.400  offset 0.300}
set grid_m6                {width 0.288 spacing 0.096 pitch 5.400  offset 0.513}
set grid_m7                {width 0.544 spacing 0.320 pitch 10.800 offset 2.000}
set grid_m8                {width 1.600 spacing 1.000 pitch 21.600 offset 4.000}
set grid_m9                {width 1.600 spacing 1.000 pitch 21.600 offset 4.000}
set grid_macro_m5          {width 0.120 spacing 0.072 pitch 1.080  offset 0.300}
set grid_macro_m6          {width 0.288 spacing 0.096 pitch 4.320  offset 0.513}

# Via arrays above M6 spaced for the kit's V6 and V8 rules
set cut_pitch_m6_m7        0.078
set cut_pitch_m8_m9        0.114

# ============================================================================
# Placement and repair
# ============================================================================

set signal_layers          M2-M7
set clock_layers           M4-M7
set place_density          0.62
set place_seed             1

# ============================================================================
# Scan
# ============================================================================

set scan_chains            8
set scan_map               {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
