# cdec_part timing at placement

source [file join [file dirname [info script]] setup.tcl]
flow::open_stage timing [flow::env FLOW_BUILD]/placed.odb
set reports [flow::env FLOW_BUILD]/reports
file mkdir $reports

flow::step "time the placed partition"
estimate_parasitics -placement

# Summarize both corners
set summary [open $reports/timing.rpt w]
puts $summary [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner {slow fast} {
  set line [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  puts $summary $line
  puts "figure $line"
}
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
if {[worst_slack -max -corner slow] < $placed_wns_floor} {
  flow::fail "setup at placement is worse than $placed_wns_floor ps"
}
