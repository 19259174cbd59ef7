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

# Fast corner views for hold, with the same typical SRAM views
set liberty_fast {}
foreach flavour $flavours {
    set tag ${flavour}VT
    lappend liberty_fast \
        $library_dir/asap7sc7p5t_AO_${tag}_FF_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_INVBUF_${tag}_FF_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_OA_${tag}_FF_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SEQ_${tag}_FF_nldm_220123.lib \
        $library_dir/asap7sc7p5t_SIMPLE_${tag}_FF_nldm_211120.lib.gz
}
foreach name $macro_names {
    lappend liberty_fast $library_dir/$name.lib
}

set extraction_rules       $platform/rcx_patterns.rules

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

# Fixed outline in um. Release 1.3's outline, 52% at its RTL freeze, is kept
# by every later layout of the four-lane block, so that the slot and pins of
# the chip top stay as they are.
set die_width              314.928
set die_height             62.640

# A final DEF whose die, macro places and pins the floorplan copies; empty
# while they follow the netlist
set frozen_floorplan       ""

# An abstract whose signal pins the floorplan copies when the floorplan is
# not frozen. Release 1.3 keeps the pins of its committed abstract.
set frozen_pins            views/griselinia_cs.lef

# Lanes west of the centre column, west to east; empty for the first half of
# the lanes
set west_lanes             ""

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
# Spare cells
# ============================================================================

# A spare group for metal-only fixes: a scan flop of the design's own kind,
# the gates that a logic fix here takes (inverters, NAND, NOR and AND, an
# AND-OR-invert and an OR-AND-invert, an exclusive-OR, a BUFx4) and the tie
# cells that hold every input. Each list is one row of the group, west to
# east, as cell and kind; instances are named spare_GROUP_KINDINDEX.
set spare_rows {
    {{SDFHx1 flop} {BUFx4 buf} {AND2x2 and} {TIEHIx1 tiehi} {TIELOx1 tielo} {INVx1 inv} {INVx1 inv}}
    {{NAND2x1 nand} {NAND2x1 nand} {NOR2x1 nor} {NOR2x1 nor} {AOI21x1 aoi} {OAI22x1 oai} {XOR2x2 xor}}
}

# Inputs of these kinds are tied high, all others low
set spare_high_kinds       {nand and}

# Every logic cell lies within this Manhattan distance (um) of a spare of
# each kind. The groups start on a staggered grid of three lines whose
# spacing covers the strip at spare_grid_reach; a group that the macro
# keep-outs push away leaves gaps, and a group is added at each spot that is
# still out of reach.
set spare_reach            25.0
set spare_grid_reach       20.0

# Each spare flop is clocked from a gated branch of the unit whose column
# holds its group, one that stays closed in the idle window: the lane's
# configuration gate, the slice header gate in the centre, and the
# configuration register gate in the register file's column.
set spare_clock_gates {
    lane0     {g_lane[0].u_lane.u_config_gate.u_cell}
    lane1     {g_lane[1].u_lane.u_config_gate.u_cell}
    lane2     {g_lane[2].u_lane.u_config_gate.u_cell}
    lane3     {g_lane[3].u_lane.u_config_gate.u_cell}
    centre    {u_slice_ingest.u_header.u_gate.u_cell}
    registers {u_register_file.u_configuration.u_gate.u_cell}
}

# ============================================================================
# Power grid
# ============================================================================

set grid_rail_width        0.018
set grid_m5                {width 0.120 spacing 0.072 pitch 5.400  offset 0.300}
set grid_m6                {width 0.288 spacing 0.096 pitch 5.400  offset 0.513}
# The SRAM grids reach the core grid only where M7 straps cross them, so a
# lane SRAM (8.36 um wide) needs a VDD and a VSS strap over it: at a 10.8 um
# pitch lane 3's SRAM had no VDD strap and dropped 7.7%. The offset keeps
# every strap at least 0.3 um clear of an SRAM grid's edge, where via arrays
# of both grids on one M6 strap broke the V6 spacing rule.
set grid_m7                {width 0.544 spacing 0.320 pitch 5.400  offset 3.660}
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
# Clock tree
# ============================================================================

# RVT clock cells. The trunk runs the length of the strip, so its wires are
# estimated on M5 and keep to M5 and M6. BUFx12f leaves and BUFx16f roots
# drew a third of the clock tree's power on nets that BUFx8 and BUFx12f
# drive within the skew limit.
set clock_buffers          {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_root_buffer      BUFx12f_ASAP7_75t_R
set clock_wire_layer       M5

# SRAM port gates are hung this many levels higher in their branch after the
# tree is built, and only on nets that these buffers drive
set sram_gate_lift         2
set sram_gate_drivers      {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set trunk_layers           M5-M6

# A buffer of the free-running tree whose one load is another tree buffer
# within this distance (um) is a delay pad, and a pad of the first cell is
# made the second, save in front of registers on port paths
set clock_pad_reach        5.0
set clock_pad_from         BUFx4_ASAP7_75t_R
set clock_pad_buffer       BUFx2_ASAP7_75t_R

# The trunk gets double spacing at the default width. The kit's width tables
# have no double width on M5 and M6: the router wrote such wires at the least
# width, and the next legal widths (0.120 and 0.160 um) moved port flops to
# 28.7 ps from the mean arrival, against 7.4 ps.
set trunk_rule             {width {M5 *1 M6 *1} spacing {M5 *2 M6 *2}}

# Skew bound of the tree in ps. Registers on port paths must arrive within
# 30 ps of the mean at every corner.
set clock_skew_limit       25
set port_skew_limit        30

# A leaf net whose every register arrives more than this (ps) before the
# mean at SS gets a buffer in front of its registers; empty leaves the tree
# as built. A BUFx2 pad of 21 registers gave a clock slew of 62.5 ps at TT,
# over the 60 ps limit.
set early_leaf_limit       ""
set early_leaf_buffer      BUFx4_ASAP7_75t_R

# Repair margins in ps. Sign-off read FF hold within 1 ps of the flow's own
# extraction, so 5 ps is held in hand for hold before and after routing.
set setup_margin           5
set hold_margin            5
set eco_hold_margin        5

# Global-route hold repair pads only the ends that miss. Padding ends that
# meet narrowly on estimated wires added 600 cells there, and the ECO on
# extracted wires keeps the 5 ps margin anyway.
set route_hold_margin      -0.1

# Delay cells for hold repair. A delay cell replaces a chain of two to four
# buffers on paths from the ports and into the SRAMs.
set hold_delay_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ============================================================================
# Routing
# ============================================================================

# A quarter of every track is held back for pin access, as in the kit's own
# flow. Over the SRAMs there are no pins to reach, so less is held back there.
set route_adjustment       0.25
set macro_route_adjustment 0.10

set route_seed             1

# ============================================================================
# Finishing
# ============================================================================

# The kit's decap cells fill every gap that takes one, largest first, and
# fillers fill the rest. Both come in each flavour, so that a gap takes the
# implant of its neighbours.
set decap_cells            [concat {*}[lmap size {10 6 4 2 1} {
    lmap flavour $flavours { string cat DECAPx${size}_ASAP7_75t_$flavour }
}]]
set filler_cells           [concat {*}[lmap flavour $flavours {
    list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}]]
set cell_gds               [lmap flavour $flavours { string cat $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
set layout_technology      $platform/KLayout/asap7.lyt

# ============================================================================
# Scan
# ============================================================================

set scan_chains            8

# Clock gates are visited in stripes of this width (um), so that the runs of
# neighbouring gates meet with short links
set scan_stripe_width      20
set scan_map               {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
