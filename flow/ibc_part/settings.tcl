# FLOORPLAN
set core_utilization 0.62          ;# cells, taps and macros over the core
set core_aspect 0.5                ;# height over width, long edge faces the spine
set die_margin 1.08
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# MACROS
set tile_master fakeram_256x128
set decimated_master fakeram_256x64
set ctu_master fakeram7_64x256
set pair_channel 10.8              ;# between the pin edges of a facing pair
set back_gap 1.08                  ;# between the pinless edges of neighbouring pairs
set stack_gap 1.08
set end_channel_min 8.64
set macro_row_halo 1.08
set macro_grid_x 0.432             ;# sites and M5 tracks
set macro_grid_y 0.048             ;# M4 tracks, where the macro pins lie

# HOLD BUFFER KEEP-OUT
# Every macro input needs about five delay cells to meet the SRAM hold time, so a soft
# blockage on the pin edge keeps that strip clear of logic at global placement.
set hold_cells_per_input 5
set hold_cell_master HB1xp67_ASAP7_75t_R
set hold_strip_fill 0.6

# PINS
set pin_edge top
set pin_layer M5
set pin_min_distance 2             ;# tracks
set clock_pins {core_clk core_rst_n}
set pin_groups_left {ctu busy cfg scan}
set pin_groups_right {fr rd res}

# RESERVED BAND
# The half of the height next to the spine carries the top's broadcast and result buses,
# which the requirements ask a third of the M6 tracks for. With a third, the top's buses
# where they cross column 1 overflowed the spine and both bands, and the top's router left
# thousands of violations there (runs/2026-12-28-reserved-band.rst).
set reserved_layer M6
set reserved_fraction 0.5

# POWER GRID
set rail_layers {M1 M2}
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set supply_pin_layer M6
set macro_grid_halo 1.0
set sram_pin_via_clearance 0.04    ;# M4 line end to line end
set sram_pin_via_track_reach 0.048 ;# neighbouring M4 track
# The router holds a signal wire 18 nm (M3) and 24 nm (M4) off a power via's landing; the
# manual asks 31 nm at its 34 nm ends and 25 nm at its sides on M3, and 40 nm between M4
# line ends. Line ends on the next M4 track are not kept off: grown across the track, the
# keep-outs left the router over 50,000 violations (runs/2026-12-29-short-edges.rst).
set power_via_keepout {M3 {0.013 0.007} M4 {0.016 0}}   ;# growth in x and y, um
# The top routes in the outer 0.9 um of the partition's 1.08 um margin at the spine and at
# the sides on M1 to M3, and at the sides on M4, so the partition's router keeps off it. Along the top edge the partition's M4 and M5 wires reach
# its pins, and along the bottom edge its wires pass below the SRAMs, so there the ring is
# 20 nm, under the 25 nm at which M4 and M5 count as wide metal (a 0.9 um ring left the
# router 361 violations at the pins, and 68 below the SRAMs).
set outline_keepout {
  M1 {0.9 0.9 0.02}
  M2 {0.9 0.9 0.02}
  M3 {0.9 0.9 0.02}
  M4 {0.9 0.02 0.02}
  M5 {0.02 0.02 0.02}
}   ;# um at the left and right edges, the top (pins, spine) and the bottom
set row_end_keepout 1              ;# no cell between a row end and its first strap pair (flow/row_end_keepout.tcl)

# PLACEMENT
set place_density 0.6
set output_register_ports {^res_(data|valid)}   ;# outputs whose registers are put beside their pins
set port_buffer_cell BUFx2_ASAP7_75t_R  ;# the smallest buffer the tool would pick is a hold buffer
set place_routability 1           ;# the lane adder trees crowd M2 and M3 and detour at global route
set dont_use_cells {*x1p*_ASAP7* *xp33_ASAP7* SDF* ICG*}

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_chain_plan 450
set scan_chain_limit 500
set scan_port_ranges {}            ;# clock {first last}; other clocks share the free ports
set scan_enable_port scan_en
set scan_enable_fanout 24
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_group_by_x 0
set synchronizer_first_stage {*sync*.meta*}   ;# first flop of ibc_sync2

# TIMING CORNERS
# The tree and routing stages repair setup and hold at every corner that sign-off times.
set timing_corners {SS TT FF}

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 and above.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew 30              ;# ps
set clock_max_slew 50              ;# ps at SS; sign-off holds clock pins to 60 at TT
set sram_clock_gate ICGx8DC_ASAP7_75t_R
set sram_input_buffer BUFx2_ASAP7_75t_R
set hold_margin 8                  ;# ps, for the loss of hold slack under flat timing
set setup_margin 25                ;# ps, for what global routing takes back

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set routing_adjustment 0.2
set repair_slew_margin 20          ;# percent of each limit kept in hand by the repair on global routes
set repair_cap_margin 10
set filler_cells {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L}
set route_end_iteration 64

# REPAIR ON EXTRACTED WIRES
set route_eco_net_limit 200       ;# nets that the marker ECO takes up at most
set routed_timing_repair 1
set held_slew_port scan_en         ;# nets that case analysis holds, whose slew the repairs pass by
set held_slew_limit 320            ;# ps, the kit's max_transition, which sign-off holds every pin to
set routed_setup_margin 20         ;# ps; sign-off read a lane adder end 15.6 ps later than the layout tool
set routed_area_per_period 20      ;# area that the repair may spend for 1% of the period
