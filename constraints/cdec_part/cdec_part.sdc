# cdec_part constraints

# Select the mode
# impl is the flow's own mode, the functional clock with scan_en left free so
# that placement and repair see the scan paths as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode impl
}
if {$mode ni {impl func shift mbist}} {
  error "cdec_part.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1111
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Line and tile buffers
# The register files have a typical view only, so their own delays take 10%
# each way in place of the 5% of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Test mode and scan enable
# Both are set by the tester before the clock starts and held for the whole
# pattern, so they are constants in every signoff mode.
if {$mode eq "shift"} {
  # Shift: every clock gate open and every scan flop taking SI
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "impl"} {
  # Functional and memory test: scan logic idle
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow times the functional paths with the clock gates' test pins held,
  # since shift runs at 10 ns and is judged in its own mode
  set_case_analysis 0 [get_ports test_mode]
}

# Driver and load at every port
# Outputs carry 10 fF because the top's wire to the far register can cross a
# neighbouring partition. Timing views are written with SDC_NO_DRIVER set,
# since a view would otherwise count the driving cell into every arc.
set disp_inputs [get_ports {disp_valid disp_raw disp_addr[*] disp_len[*] disp_width0[*] disp_width1[*] disp_tag[*]}]
set data_inputs [concat $disp_inputs [get_ports {preq_credit fill_* ret_credit mbist_start scan_in[*]}]]
set data_outputs [get_ports {disp_credit preq_valid preq_addr[*] preq_slot[*] ret_valid ret_data[*] ret_tag[*] ret_quad[*] ret_pixel[*] mbist_done mbist_fail scan_out[*]}]
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n test_mode scan_en}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
}
set_load 10 $data_outputs

# Port budgets
# Every port has a register beside its pin on both sides of the boundary, so
# the outside holds a clock-to-output, the top's repeaters across up to a
# partition width, and the far setup. An input keeps 45% of the period inside
# for the wire to its register. An output keeps 50%, since the clock-to-output
# of its own register is counted inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {round(0.55 * $period)}]
set output_budget [expr {round(0.50 * $period)}]

# A register of the top drives every data input. At FF its clock-to-output and
# the wire to the pin take at least 47.1 ps (run S3), and the top clocks the
# partition's flops 35 ps behind its own registers, so the data changes at
# least 12 ps after the reference edge. An input holds for 10 ps. The top's
# sign-off, through the partition's timing view, and flat timing check the
# same paths, and the top pads any launch that comes earlier.
set input_hold 10

# Dispatch (west)
set_input_delay {*}$outside -max $input_budget $disp_inputs
set_input_delay {*}$outside -min $input_hold $disp_inputs
set_output_delay {*}$outside -max $output_budget [get_ports disp_credit]
set_output_delay {*}$outside -min 0 [get_ports disp_credit]

# Sector requests (south)
set_output_delay {*}$outside -max $output_budget [get_ports {preq_valid preq_addr[*] preq_slot[*]}]
set_output_delay {*}$outside -min 0 [get_ports {preq_valid preq_addr[*] preq_slot[*]}]
set_input_delay {*}$outside -max $input_budget [get_ports preq_credit]
set_input_delay {*}$outside -min $input_hold [get_ports preq_credit]

# Fill (south)
set_input_delay {*}$outside -max $input_budget [get_ports fill_*]
set_input_delay {*}$outside -min $input_hold [get_ports fill_*]

# Return (north)
set_output_delay {*}$outside -max $output_budget [get_ports {ret_valid ret_data[*] ret_tag[*] ret_quad[*] ret_pixel[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ret_valid ret_data[*] ret_tag[*] ret_quad[*] ret_pixel[*]}]
set_input_delay {*}$outside -max $input_budget [get_ports ret_credit]
set_input_delay {*}$outside -min $input_hold [get_ports ret_credit]

# Scan enable (west)
# Timed like a data input in the flow, so that its tree is built and the scan
# paths it opens get hold repair.
if {$mode eq "impl"} {
  set_input_delay {*}$outside -max $input_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# Memory test (west)
set_input_delay {*}$outside -max $input_budget [get_ports mbist_start]
set_input_delay {*}$outside -min $input_hold [get_ports mbist_start]
set_output_delay {*}$outside -max $output_budget [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail}]

# Scan chains (west)
set_input_delay {*}$outside -max $input_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_hold [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous and reaches only the reset synchronizer, which asserts
# at once and releases two edges later. Its delay is bounded to one period so
# that the tree to the synchronizer stays short, and it has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
