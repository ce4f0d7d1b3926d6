# CHEST layout settings (um), also read by scripts/check_floorplan.py

# The checker parses plain "set name value" lines only.

# floorplan
# The outline was fixed at RTL freeze (94eb741) at 63% starting utilization and
# 3:2. The floorplan takes it as given and reports the utilization that follows.
set core_width 276.21
set core_height 184.14
set core_margin 2.16
set core_utilization 0.63
set utilization_tolerance 0.01
set site asap7sc7p5t

# macro columns on the south edge
# The row holds the pilot columns and one stack of coefficient macros a lane, so
# its pair count follows the lanes of the netlist.
set column_width 16.72
set column_height 84.0
set column_channel 8.0
set pilot_columns 8
set stack_macros 2
set stack_gap 0.192
set pair_gap 0.216

# middle and north bands
set north_band 30.0
set state_macro_margin 10.8
set state_channel 12.0
set state_screen_width 40.0
set state_screen_density 60
set fifo_channel 8.64
set fifo_west_offset 0.0

# macro keep-outs
set macro_halo_x 1.08
set macro_halo_y 2.16

# pins
set north_pin_layer M5
set west_pin_layer M4

# routing
set signal_bottom_layer M2
set signal_top_layer M7
set clock_bottom_layer M4

# power grid
set bump_pitch 50.0
set bump_pad 25.0
set strap_pitch 5.4
set strap_offset 2.7
set strap_width 0.12
set strap_spacing 0.072

# taps and placement
set tap_distance 25
set place_density 0.70
set place_routability_target 0.65
set place_setup_margin 25

# scan
set scan_chains 16
set scan_chains_clk 14
set scan_chains_pclk 2

# clock tree (ps, um)
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_cluster_size 24
set cts_cluster_diameter 50
set cts_max_skew 30

# timing repair (ps)
# Setup repair behind the tree aims 10 ps past the clock, the margin that the
# block keeps at sign-off.
set setup_margin 10
set hold_margin 0
set eco_setup_margin 5

# The hold ECO mends the last ends on the extracted routes, which read within
# about 1 ps of sign-off's at the fast corner. Sign-off asks 5 ps of hold for
# this block, so the ECO aims 1 ps further.
set eco_hold_margin 6

# At the input ports sign-off read hold 4 ps below this extraction (re_slot
# into the input register), so ends reached from a port keep 10 ps.
set eco_hold_port_margin 10

# An input register's only path runs from its port, whose 270 ps budget is the
# setup that it has. Such an end keeps 20 ps of setup after its hold buffer,
# where other ends keep hold_setup_reserve, because otherwise its hold at
# sign-off falls under 5 ps (re_slot into the input register, 56 ps of setup).
set eco_hold_port_reserve 20

# Hold buffers go first onto branches with setup slack (flow/hold.tcl). A
# BUFx2 adds about 13 ps at the fast corner and 28 ps at the slow one, and a
# branch takes at most four of them.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffer_fast 13
set hold_buffer_slow 28
set hold_setup_reserve 30
set hold_branch_most 4

# A port whose buffer setup repair took out gets this one again.
set port_buffer BUFx2_ASAP7_75t_R

# The detailed routes took up to 9.5 ps of hold from the fast corner after the
# last repair on the global routes, so that repair keeps some in hand. The
# repair behind the tree keeps none: with 5 ps there it doubled the hold
# buffers, some of them on the first pass's slowest paths.
set route_hold_margin 5

# routing
# The global router keeps a share of each layer's tracks in hand for what it
# does not see, mostly pin access and vias. M2 to M4 hold the cell and macro
# pins and keep a quarter. M5 to M7 hold only the north pins and the long
# wires, among them every wire that crosses a macro, and keep less.
set global_route_adjustment 0.25
set upper_route_bottom_layer M5
set upper_route_adjustment 0.15
set detailed_route_iterations 64

# fill, widest first, in every flavor because a gap takes its neighbours' implant
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set physical_cells {TAPCELL_ASAP7_75t_R DECAPx* FILLER*}
