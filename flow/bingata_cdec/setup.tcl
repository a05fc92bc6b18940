# bingata_cdec settings

source [file join [file dirname [info script]] .. lib flow.tcl]

set design bingata_cdec

# Placement grid
# x steps by 1.728 um (a common multiple of the site and of the M5 and M7 pitches) and y by
# 2.16 um (eight rows, and a multiple of the M4 pitch), so that blocks and SRAMs keep their
# pins on the top's tracks.
set grid_x 1.728
set grid_y 2.16

# Floorplan
set site_name asap7sc7p5t
set partition_master cdec_part
set data_sram_master fakeram_256x128
set tag_sram_master fakeram_256x64
set macro_orients {R0 MY}
set band_utilization 0.51
set halo 1.08
set channel_target 10.0
set channel_limit 12.0
set margin_west 5.184
set margin_other 2.16
set band_units {
    north {u_tile_req u_clear_expand u_ret_merge}
    south {u_mem_req u_mem_ret}
    west {u_meta_cache u_dispatch u_cfg_regs u_jtag_tap u_mbist u_clock_ctrl}
}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 8
set pins_north {tile_*}
set pins_south {mem_*}
set pins_west {cfg_* clk rst_n tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}

# Power grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set bump_pitch 50.0
set bump_size 16.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
# The TAP and the synchronizers stay plain. The transfer flops have an asynchronous clear,
# which no scan flop of the kit has, so the flop pattern already leaves them out.
set scan_flop_pattern {DFFHQNx[123]_ASAP7_75t_*}
set scan_twin_map {{^DFFHQN(x\d)} {SDFH\1}}
set scan_keep_plain {u_jtag_tap.* *.stage1* *.stage2*}
set scan_cell_pattern {SDFHx*}
set clock_gate_pattern {ICGx*}
set scan_core_chains 16
set scan_bands 2
set scan_enable_fanout 16
# Scan enable tree: leaf buffers for at most 64 flops within 50 um, upper
# levels for at most 16 buffers anywhere, and at most 4 pins at the port. A leaf
# then carries about 65 fF of pins and 50 fF of wire, against 184 fF allowed
# to the cell at SS.
set scan_enable_levels {{BUFx6f_ASAP7_75t_R 64 50} {BUFx12f_ASAP7_75t_R 16 1000}}
set scan_enable_root 4

# Spare cells
# Lattices over the bands and channels keep every register within 30 um of a group.
# Seven more stand by the control of clock_ctrl, dispatch, mem_req, mem_ret, ret_merge
# and meta_cache, at the places of its root gates and state registers in run S10.
set spare_lattice {{south 9 2} {north 9 1} {west 1 6} {row_channel 8 1} {column_channel 1 4}}
set spare_anchors {
  clock_ctrl_mem_ret 146.0 38.0
  clock_ctrl_ret_merge 158.0 214.0
  clock_ctrl_dispatch 94.0 137.0
  mem_req 116.0 138.0
  dispatch_tile_req 35.0 179.0
  meta_cache 55.0 41.0
  clock_ctrl_meta_cache 35.0 74.0
}
set spare_distance_max 35
set spare_distance_p95 26

# Placement
# The placer's own repairs are undone, so the cells of a band take about 4% less area
# than in run S3. The density falls from 0.70 to keep the routing room between them.
set place_density 0.66
set setup_margin 10
set hold_margin 10

# Clock tree
# Clock wires are estimated as M5, where the tree is routed, in place of the
# platform's average of 51 ohm/um.
set clock_wire_layer M5
set clock_max_skew 30
# The tree is built of SLVT buffers, whose shorter delay took the mean clock arrival at SS
# from 397 to 333 ps at this stage, for about 1,800 SLVT cells.
# BUFx4f and BUFx6f drive the small leaves, which had all been BUFx8 or larger. With
# them the tree's power at SS fell by a tenth and its mean arrival by 20 ps (run T16).
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# The small buffers serve the leaves only. In run S6 a BUFx4f stood second on the trunk,
# and the path to the partition pins ran 120 um east and back, so the mean arrival at
# the clock-tree stage came to 340 ps. With BUFx8 and larger above the leaves, 323 ps.
# In run T34 BUFx8 stages of 54 ps stood on the trunk to the root gates, every other
# branch was padded to match, and the mean arrival came to 336 ps in the final layout.
# With BUFx12f and larger, 317 ps (run T37).
set clock_trunk_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_cell_patterns {BUF* INV*}
# Gates that synthesis inferred are copied, each copy beside its own group of flops
set split_gate_pattern {clockgate*}
set root_gate_pattern {*.u_icg}
# Each copy clocks at most this many flops. With 16 the top's cells drew 1.1 mW more at
# full load (run T18). With 32 the tree builder put buffers below the copies whose flops
# spread over more than about 45 um, and the mean arrival rose by 34 ps (run T17).
set clock_gate_sinks 24
# The tree builder sizes every gate by its load, starting from the gate's cell. Started
# from ICGx2 LVT in place of the placement's ICGx1 RVT, the tree on run S5's placement
# drew 1.3 mW less at SS, with its own activity, for 14 ps more mean arrival.
set clock_gate_start ICGx2_ASAP7_75t_L
set sram_clock_pin clk
set sram_leaf_tries 12
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set sram_buffer_offset 2.0
set macro_clock_offset 40

# Partition clock lag
# Balanced at SS, the partitions' flops come 5 to 11 ps ahead of the top's registers at FF,
# because the partition's tree shrinks more from SS to FF than the top's. The return paths
# into the top then fail hold by up to 21 ps, while they keep over 150 ps of setup at SS.
# The tree therefore sets the partitions' flops this far behind the register mean at FF.
# The lag at SS follows from both insertion delays and the ratio of the top tree's delays
# at FF and SS. A lag of 20 ps still left 484 hold buffers on the return paths.
set partition_lag_fast 35
set clock_tree_ratio 0.64

# Port buffers
# The clocks and the static test_mode stay bare, every other port gets a buffer of its own.
set port_buffer_cell BUFx2_ASAP7_75t_R
set bare_ports {clk cfg_clk tck test_mode}

# Routing
set route_setup_margin 10
# Hold cells added on extracted wires must leave this much setup slack
set hold_setup_margin 60
set slew_margin 10
set route_wns_floor -20
set route_iterations 64
# Every threshold needs its own fillers, since the implant layers must run on along the row
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
