# cdec_part settings

source [file join [file dirname [info script]] .. lib flow.tcl]

set design cdec_part

# Floorplan
set utilization 0.54
# The clock tree, hold repair and port buffers add about 6% to the cell area
# after placement, so the core is sized for the final layout to land at 54%.
set std_growth 1.06
set utilization_tolerance 0.03
set aspect 1.5
set aspect_tolerance 0.02
set core_margin 1.08
set site_name asap7sc7p5t
set line_buffer_master fakeregfile_64x64
set line_buffer_count 4
set tile_buffer_master fakeregfile_128x64
set tile_buffer_count 2
set macro_halo 2.16
set macro_orients {R0 MX MY R180}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_south {fill_* preq_*}
set pins_north {ret_*}
set pins_west {disp_* clk rst_n test_mode scan_en scan_in* scan_out* mbist_*}

# Power grid
# The M5 straps run at half the M6 pitch, so that no row end beside a macro
# halo hangs more than 2.7 um from a strap. They are as wide as the macro
# straps, because a clock leaf buffer at a row end still dropped 0.50% on VSS
# through straps of 0.12 um.
set strap_pitch 5.4
set m5_strap_pitch [expr {$strap_pitch / 2}]
set m5_strap_width 0.216
set m5_strap_spacing 0.072
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_offset 0.513

# Macro straps
# Drop analysis draws a register file's whole current (about 6 mW) from the
# middle of its M4 bars, so one core strap across a macro gave 1.3% of drop.
# Seven wide M5 pairs cover each macro instead. They start 0.9 um inside the
# west edge, which keeps both pin columns clear in every orientation, and the
# pitch puts an eighth pair past the east edge, where the grid leaves it out.
set macro_strap_width 0.216
set macro_strap_spacing 0.072
set macro_strap_pitch 1.08
set macro_strap_offset 0.9

# Reserved M6 bands
# A band takes a third of two strap pitches and is centred in every other gap
# between M6 strap pairs, so the top's buses over the partition cross no strap.
set band_layer M6
set band_period [expr {2 * $strap_pitch}]
set band_height [expr {$band_period / 3}]

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Scan
# Only plain flops get a twin. The flops with an asynchronous reset
# (DFFASRHQN), the reset synchronizer's among them, stay out of the chains.
set scan_chains 4
set scan_flop_pattern {DFFHQNx[123]_ASAP7_75t_*}
set scan_twin_map {{^DFFHQN(x\d)} {SDFH\1}}
set scan_cell_pattern {SDFHx*}
set scan_bands 8
set clock_gate_pattern {ICGx*}
set scan_exclude_pattern {*_sync*}
set scan_enable_fanout 16

# Spare cells
# A lattice of 5 x 3 groups over the core keeps every register within 25 um of one.
# Three more stand by the clock, fetch and context control, where run S10 placed them.
set spare_lattice {{core 5 3}}
set spare_anchors {
  part_clock 10.6 43.7
  part_fetch 13.3 33.8
  part_ctx 23.9 37.5
}
set spare_distance_max 30
set spare_distance_p95 22

# Placement
set place_density 0.70
set setup_margin 10
set placed_wns_floor -55

# Clock tree
# Clock wires are estimated as M5, where the tree is routed, in place of the
# platform's average of 51 ohm/um.
set clock_wire_layer M5
# With the spare groups in place and 15 ps of skew, the tree put a buffer between the
# root gate and its branches, 15 ps more insertion (run P17). 25 ps keeps the branches
# on the root gate.
set clock_max_skew 25
# The tree and its clock gates are SLVT, the fastest cells at SS. The clk pin
# drives the root gate directly, with no root buffer ahead of it.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set root_clock_gate u_clock.u_clock_gate.u_icg
set root_clock_gate_master ICGx8DC_ASAP7_75t_SL
set clock_gate_sinks 16
set clock_gate_dont_use {*/ICG*_ASAP7_75t_R */ICG*_ASAP7_75t_L}
set root_gate_pattern {*.u_icg}

# Register files
# They are clocked 25 ps ahead of the register mean at SS, by a buffer of
# their own beside a tree buffer no further than 30 um away.
set macro_clock_pins {wclk rclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_tries 12
set macro_clock_window 30
set macro_clock_reach 30
set macro_buffer_offset 2.0
set macro_clock_lead 25
set macro_clock_offset 60

# Ports and hold
set port_buffer_cell BUFx2_ASAP7_75t_R
set bare_ports {clk test_mode}
# Hold is repaired to 10 ps. With 6 ps, sign-off read 3.0 ps at FF on scan inputs
# where the flow read 7.5 ps (run P18), since the tree of run P17 spreads the
# registers wider around their mean.
set hold_margin 10

# Route and fill
# A third of M6 is held back from global routing. Beside each band the lanes
# are 10 tracks wide, and nets that swapped tracks there left via spacing
# faults that detailed routing could not clear.
set route_layer_adjustments {M6 0.3}
# Setup is repaired to 30 ps on the routed wires, because with 10 ps the
# final slack moved by 40 ps from one clock tree to the next.
set route_setup_margin 30
# Hold cells added on extracted wires must leave this much setup slack
set hold_setup_margin 60
set route_wns_floor -20
set route_iterations 64
set slew_margin 10
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
