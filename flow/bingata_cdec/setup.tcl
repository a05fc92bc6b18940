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
set band_utilization 0.50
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

# Scan twins, for sizing
set scan_flop_pattern {DFFHQNx[123]_ASAP7_75t_*}
set scan_twin_map {{^DFFHQN(x\d)} {SDFH\1}}

# Placement
set place_density 0.70
set setup_margin 10
set hold_margin 10
