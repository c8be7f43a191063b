# Layout settings of mdc, by stage

# Libraries
set vt_flavours {R L SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28}
set tap_master TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Outline
# The outline is fixed, so that a resynthesis or an ECO never moves it. It was
# derived once from the netlist at the end of the closure work (13,137.9 um2 of
# synthesized cells and 10,097.2 um2 of macros at 52%, 1.6:1), and the floorplan
# fails when the netlist's starting utilization leaves 52% by more than a point.
set core_width 268.65
set core_height 166.32
set core_utilization 0.52
set core_aspect 1.6
# The core's height steps by 2.16 um, the least common multiple of the row
# height (0.27) and the M4 pitch (0.048), so that macros flush with the top and
# bottom edges have their M4 pins on tracks.
set core_height_step 2.16
set core_width_step 0.054
set core_margin 2.16

# Regions, as shares of the core width
set front_end_share [expr {50.0 / 236}]
set east_share [expr {180.0 / 236}]

# Macro rows and channels (um)
set l1_channel 12.0
set l2_channel 7.0
set pin_halo_l1 2.0
set pin_halo_l2 1.5
set pin_halo_tags 2.0
set row_clearance 0.1
set row_min_sites 20
# Stacked tag macros keep four M4 pitches apart, since a pin near the edge of
# one is too close to the obstruction of the next.
set tag_gap 0.192

# Ports
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_layer M7
set pin_corner_avoidance 4.0
set west_prefixes {req_ rsp_}
set east_prefixes {sch_ phy_}
set north_prefixes {reg_}
set south_prefixes {scan_}
set north_west_ports {cfg_clk cfg_rst_n}
set north_centre_ports {clk rst_n}

# Taps
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# M7 straps are the widest that the deck allows, at the pitch of the M5 and M6
# straps, so that every M6 strap reaches M7 within 2.7 um. At the mesh's pitch
# the static drop at the L1 tags was 3.8%. M8 carries no signals and runs at
# half the M9 pitch.
set strap_m7 {-width 0.544 -spacing 1.656 -pitch 5.4 -offset 1.5}
set mesh_m8 {-width 1.2 -spacing 1.0 -pitch 10.8 -offset 1.8}
set mesh_m9 {-width 1.2 -spacing 1.0 -pitch 21.6 -offset 1.5}
set macro_strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.0 -offset 1.0}
set cut_pitch_upper 0.114

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# Scan
set scan_chains 16
set scan_chains_clk 15
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
# Reset synchronizer flops have an asynchronous reset and no scan twin.
set scan_exempt {DFFASRHQNx1}
set sync_first_stage {\.stage1(\$|\[|$)}
set clock_ports {clk cfg_clk}

# Placement
set place_density 0.55
# The timing repair may rebuild logic onto a port's own net, which leaves the
# port meeting logic with no buffer between. A grade that met that keeps the
# port nets as buffer_ports leaves them; the base did not, and keeps its layout.
set keep_port_nets 0

# Tag stage
# The base meets its tag stage with the cells that the cycle's repairs choose,
# so it sets no budget of its own here.
set tag_stage_budget ""
set tag_stage_margin 0
set tag_stage_margin_routed 0
set tag_stage_density 50
set gate_bank_pattern {u_clk?u_gate*}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_clock_buffer_offset 3.0
set clock_wire_layer M5
set clock_max_skew 40
set clock_sink_cluster 20
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 10
set reset_delay_cell HB3xp67_ASAP7_75t_R

# Routing
set routing_adjustment 0.25
set fill_cells {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Static IR estimate
# Macro power at full load (mW), and the toggle rate taken for the cells
# until the workload's activity is read.
set macro_power {fakeram_256x128 2.0 fakeram_256x64 1.2 fakeram7_128x64 0.8 fakeram7_64x28 0.3}
set estimate_activity 0.2
