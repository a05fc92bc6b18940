# Place-and-route hooks

namespace eval pnr {}

# Build the clock tree with a bound on skew
# The tree builder otherwise spends skew on timing. With pin_latencies set, a latency
# set on a clock pin is built as skew against the rest of the tree and then removed.
proc pnr::clock_tree {max_skew {buffers {}} {root_buffer {}} {pin_latencies 0}} {
  set options [list -max_skew $max_skew]
  if {$pin_latencies} {
    lappend options -latency_as_skew
  }
  if {[llength $buffers]} {
    lappend options -buf_list $buffers
  }
  if {$root_buffer ne ""} {
    lappend options -root_buf $root_buffer
  }
  clock_tree_synthesis {*}$options
}

# Leave out the repairs' buffering against crosstalk
# Sign-off times without crosstalk, and at the top this buffering put about 15,000
# repeaters on nets into and over the partitions (RSZ-9972).
proc pnr::skip_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

# Count the router's violations afresh and write them to a report
# The check returns nothing, so the entries of its report are counted.
proc pnr::route_violations {report} {
  detailed_route -check_only -output_drc $report
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Mend the markers and rings of wire that a route leaves
proc pnr::mend_routing {} {
  finish_route
}

# Count opens, dead ends and loops in the routed metal
proc pnr::wiring_faults {} {
  check_wiring
}

# Return the faults that the wiring check lists, each as its kind and net
proc pnr::wiring_fault_list {} {
  set faults {}
  foreach {line kind net} [regexp -all -inline -line {^(\S+) (\S+) M\d+ \(} [flow::capture check_wiring]] {
    lappend faults [list $kind $net]
  }
  return $faults
}

# Repair timing and limits on extracted wires, then route and extract again
# Given hold_setup_margin, hold is padded only at ends that miss its margin, and the
# padding must leave that much setup slack. By default the repair goes on padding ends
# that already meet the margin: on run S3's routed top, 1,724 of 3,656 delay cells came
# after the margin was met. Without the setup bound, a delay cell on an adder's register
# input left 49 ps of setup at SS.
proc pnr::repair_routed {rules setup_margin hold_margin slew_margin {hold_setup_margin ""}} {
  set options [list -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin]]
  if {$hold_setup_margin ne ""} {
    lappend options -hold_args [list -hold_missed_only -setup_margin $hold_setup_margin]
  }
  repair_routed_timing {*}$options
}

# Pad hold only at ends that miss the margin
# By default the repair also pads ends that already meet it. In run S8's partition,
# 224 of the 242 delay cells that the repair after global routing added went on ends
# that met the margin at both corners.
proc pnr::repair_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Repair setup on the cells of failing paths alone
# Without it, the repair before detailed routing sizes all cells together for slack
# and area: in run S8's partition it resized 473 cells (283 to another threshold) to
# mend two endpoints.
proc pnr::repair_setup_few {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -few_cells
}

# Price the power of random inputs in placement and repair
# The steps then weigh 1 % of power as 2 % of area, with each register's clock pin
# priced by its clock, and placement lines registers up for their clock. The setting
# ends with the session, so each stage sets it again.
proc pnr::price_power {} {
  set_power_test -vectorless
  set_opt_config -area_per_power 2
}
