# bingata_cdec constraints

# Select the mode
# impl is the layout flow's own mode: the functional clocks with test_mode and
# scan_en left free, so that placement and repair see the scan paths as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode impl
}
if {$mode ni {impl func shift mbist}} {
    error "bingata_cdec.sdc: unknown mode $mode"
}

# Clocks
set clk_period [dict get {impl 1111 func 1111 mbist 1111 shift 10000} $mode]
set cfg_period [dict get {impl 5000 func 5000 mbist 5000 shift 10000} $mode]
set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's SRAM views are typical only, so they are derated by 10% in place of 5%.
set_timing_derate -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 [get_lib_cells */fakeram_*]

# Test controls
if {$mode ne "impl"} {
    set test_value [expr {$mode eq "shift"}]
    # Static test mode, 1 only while shifting
    set_case_analysis $test_value [get_ports test_mode]
    # Scan enable, 1 only while shifting
    set_case_analysis $test_value [get_ports scan_en]
}

# Port drivers and loads
# Timing views are written with SDC_NO_DRIVER set, because the view would
# otherwise count the driving cell into every arc.
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_load 4 [get_ports {tile_req_ready tile_ret_valid tile_ret_data[*] tile_ret_tag[*] tile_ret_quad[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]
set tap [at_mean_arrival tck]

# Color cache, north edge
# Bits 63 to 48 of tile_req_data are reserved and read by nothing. They take no delay,
# since the timer counts an unread port with a delay from a reference pin as an endpoint.
set tile_data {}
for {set bit 0} {$bit < 48} {incr bit} {
    lappend tile_data "tile_req_data\[$bit\]"
}
set tile_inputs [get_ports [concat tile_req_valid $tile_data tile_ret_ready]]
set tile_outputs [get_ports {tile_req_ready tile_ret_valid tile_ret_data[*] tile_ret_tag[*] tile_ret_quad[*]}]
set_input_delay {*}$core -max 450 $tile_inputs
set_input_delay {*}$core -min 0 $tile_inputs
set_output_delay {*}$core -max 500 $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs

# Memory fabric, south edge
set mem_inputs [get_ports {mem_req_ready mem_ret_valid mem_ret_data[*] mem_ret_id[*]}]
set mem_outputs [get_ports {mem_req_valid mem_req_addr[*] mem_req_id[*] mem_ret_credit}]
set_input_delay {*}$core -max 610 $mem_inputs
set_input_delay {*}$core -min 0 $mem_inputs
set_output_delay {*}$core -max 555 $mem_outputs
set_output_delay {*}$core -min 0 $mem_outputs

# Register port, west edge
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_rst_n}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$register -max 2000 $cfg_inputs
set_input_delay {*}$register -min 0 $cfg_inputs
set_output_delay {*}$register -max 2000 $cfg_outputs
set_output_delay {*}$register -min 0 $cfg_outputs

# JTAG, west edge
# The tester drives tms and tdi from the falling edge of tck and samples tdo at the rising edge,
# as IEEE 1149.1 has it. Each side keeps 2 ns of the half period for the tester and the board,
# which leaves the TAP 8 ns on either path.
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap -clock_fall -max 2000 $tap_inputs
set_input_delay {*}$tap -clock_fall -min 0 $tap_inputs
set_output_delay {*}$tap -max 2000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Scan and test controls, west edge
# Chains 0 to 15 run on clk and chain 16 on cfg_clk. The tester gets 40% of the period on each
# side, which at the shift clock is 4 ns and in the functional modes matches the color cache's
# budget. scan_en and test_mode take the same share, since their trees span the die.
set scan_share 0.4
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_in[15] scan_en test_mode}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max [expr {$scan_share * $clk_period}] $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_output_delay {*}$core -max [expr {$scan_share * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max [expr {$scan_share * $cfg_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register -max [expr {$scan_share * $cfg_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[16]}]

# Resets, west edge
# rst_n only reaches reset synchronizers (the top's and each partition's), so hold is not
# checked. A core cycle keeps its spread over the die small.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n only reaches its domain's reset synchronizer, bounded to its own period.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# trst_n clears the TAP's flops directly, as IEEE 1149.1 intends. The tester
# moves it on the falling edge of tck like tms, so its recovery and removal are
# timed by the input delay above and need no exception.

# Clock crossings
# Every crossing passes a synchronizer or a request and acknowledge handshake, or is held data
# that a synchronized bit qualifies (the BIST fail bits by done), so hold is not checked. A core
# cycle bounds each path, so that a bus is stable before its synchronized request or qualifier
# is seen on the other side.
foreach {from to} {cfg_clk clk clk cfg_clk tck clk clk tck} {
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Test controls in the flow's own mode
# scan_en and test_mode change only between shift and capture, at the shift clock, and the
# shift mode signs them off at 10 ns. Without this bound their paths into the cfg_clk chain
# would be held to the core cycle of the crossings above.
if {$mode eq "impl"} {
    set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}
