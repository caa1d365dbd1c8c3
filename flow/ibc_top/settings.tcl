# FLOORPLAN
set partition_master ibc_part
set partition_channel 9.95         ;# vertical channels, at most 10 um after snapping
set spine_height 10.0
set die_margin 5.0
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set partition_row_halo 0.54
set channel_cell_reach 90.0         ;# um of each channel beside the spine that holds cells
set partition_grid 0.048           ;# M5 tracks, where the partition pins lie

# PINS
set clock_pins {core_clk core_rst_n reg_clk reg_rst_n}
set edge_pins {
  left   {axi}
  top    {ctu}
  right  {res}
  bottom {cfg scan}
}
set side_pin_layer M6
set edge_pin_layer M7
set pin_min_distance 2             ;# tracks
set ctu_pin_span 120               ;# um of the north edge, above the dispatcher at the centre
set south_pin_span 100             ;# um beside the clock pins for the register port and the top's own chains
set chain_pin_span_width 60        ;# um of the south edge below each column's partition scan pins

# POWER GRID
set rail_layers {M1 M2}
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}   ;# a pair in 5.4 um leaves the spine's M6 to its buses
set strap_m7 {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
set strap_m8 {width 1.6 spacing 1.6 pitch 25.0 offset 4.0}
set strap_m9 {width 1.6 spacing 23.4 pitch 50.0 offset 12.0}
set cut_pitch_m6_m7 0.078          ;# V6 spacing of the kit's rules
set cut_pitch_m8_m9 0.114
set supply_pin_layer M9
# The router holds a signal wire 18 nm (M3) and 24 nm (M4) off a power via's landing; the
# manual asks 31 nm at its 34 nm ends and 25 nm at its sides on M3, and 40 nm between M4
# line ends. Line ends on the next M4 track are not kept off: grown across the track, the
# keep-outs left the router over 50,000 violations (runs/2026-12-29-short-edges.rst).
set power_via_keepout {M3 {0.013 0.007} M4 {0.016 0}}   ;# growth in x and y, um

# PLACEMENT
set place_density 0.6
set port_buffer_cell BUFx4_ASAP7_75t_R  ;# the smallest buffer the tool would pick is a hold buffer
set port_register_limit 4          ;# a port that reaches more registers keeps them where they lie
set port_register_groups {^(axi|ctu)_}   ;# ports whose registers are moved beside their pins
set column_stage_pattern {(col_[a-z_]+|ctu_col_[a-z_]+|ctu_outer_valid)}   ;# broadcast stage registers, indexed by column
set column_stage_margin 10.0        ;# um kept free of them at each end of a column
# Area that timing repair may spend for 1% of the period. With the default, repair stopped
# at -98 ps after placement with 5,600 um2 of the rows still free.
set area_per_period 20
set place_routability 1            ;# the spine's wiring is the limit at the top
set dont_use_cells {*x1p*_ASAP7* *xp33_ASAP7* SDF* ICG*}

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_chain_plan 450
set scan_chain_limit 500
set scan_port_ranges {core_clk {0 35} reg_clk {36 37}}   ;# SCAN_TOP_CORE and SCAN_TOP_REG of the RTL
set scan_enable_port scan_en
set scan_enable_fanout 24
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_group_by_x 1
set synchronizer_first_stage {*sync*.meta*}   ;# first flop of ibc_sync2

# TIMING CORNERS
# The tree and routing stages repair and report setup and hold at every corner that
# sign-off times.
set timing_corners {SS TT FF}

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 and above.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew 30              ;# ps
set clock_max_slew 50              ;# ps at SS; sign-off holds clock pins to 60 at TT
set hold_margin 8                  ;# ps, for the loss of hold slack under flat timing
set setup_margin 0
set repeater_corner SS             ;# late hops' repeaters are judged at this corner on the global route
set repeater_rounds 4              ;# rounds of flow/upsize.tcl, each on the paths then the worst
set gate_rounds 3                  ;# rounds for the other cells of paths that still miss
set port_clock_limit 38            ;# ps after the port registers' mean clock at which the ECO hastens a branch

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# Capacity held back on each layer for the detailed router. The spine's rails and pin
# access crowd M2 and M3, while M6 and M7 carry only long buses over the partitions, whose
# own M6 straps are already obstructions in their abstract.
set routing_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set filler_cells {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L}
set route_end_iteration 24           ;# the count still fell at 12 (113 at the 12th, commit 0f70a43)
set route_eco_net_limit 200       ;# nets that the marker ECO takes up at most
set routed_timing_repair 0          ;# not on a route with thousands of violations
