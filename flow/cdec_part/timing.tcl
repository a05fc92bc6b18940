# cdec_part timing report

source [file join [file dirname [info script]] setup.tcl]
set build [flow::env FLOW_BUILD]
set stage [flow::env FLOW_TIMING_STAGE placed]
set mode [flow::env SIGNOFF_MODE impl]

# Time a placement on estimated wires, a routed stage on its extracted SPEF
if {$stage eq "placed"} {
  flow::open_stage timing $build/placed.odb
  estimate_parasitics -placement
  set reports $build/reports
} else {
  set ::clock_tree_built 1
  flow::open_stage timing $build/$stage.odb
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $build/${stage}_$corner.spef
  }
  set reports $build/reports/${stage}_$mode
}
file mkdir $reports

flow::step "time the $stage partition in mode $mode"
set summary [open $reports/timing.rpt w]
puts $summary "stage $stage mode $mode"
puts $summary [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner {slow fast} {
  set line [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  puts $summary $line
  puts "figure $line"
}
set limits [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]
puts $summary "limit violations $limits"
puts "figure limit violations $limits"
close $summary

# Save the worst paths of each corner
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew capacitance fanout} \
    > $reports/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew capacitance fanout} \
    > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt
report_clock_min_period > $reports/min_period.rpt

flow::check_constrained

# Hold a placement to a floor, a routed stage to met timing at both corners
if {$stage eq "placed"} {
  if {[worst_slack -max -corner slow] < $placed_wns_floor} {
    flow::fail "setup at placement is worse than $placed_wns_floor ps"
  }
} else {
  foreach corner {slow fast} {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
      flow::fail "timing of mode $mode fails at corner $corner"
    }
  }
  if {[tcl::mathop::+ {*}[dict values $limits]] > 0} {
    flow::fail "limits fail in mode $mode: $limits"
  }
}
