# bingata_cdec timing of the final layout in one mode

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set mode [flow::env SIGNOFF_MODE]
set build [flow::env FLOW_BUILD]
set reports $build/reports
flow::open_stage timing_$mode $build/final.odb
set_propagated_clock [all_clocks]

flow::step "time the $mode mode"
foreach corner {slow fast} {
    read_spef -corner $corner $build/$design\_$corner.spef
}

# Read the constraints again, so that port budgets count from the extracted clock tree
flow::read_constraints [flow::env FLOW_SDC]
set_propagated_clock [all_clocks]

set summary [open $reports/timing_$mode.rpt w]
puts $summary [format "%-6s %-6s %10s %12s %10s %12s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach corner {slow fast} {
    set line [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $summary $line
    puts "figure $line"
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew capacitance fanout} \
        > $reports/timing_${mode}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew capacitance fanout} \
        > $reports/timing_${mode}_hold_$corner.rpt
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_${mode}_design_rules.rpt
dict for {key value} [flow::clock_figures timing_$mode] {
    puts [format "figure %-16s %s" $key $value]
}

# Count the partitions' own insertion delay too, so that the skew is that of the flops
set internal [open $reports/timing_${mode}_clock_internal.rpt w]
foreach corner {slow fast} {
    puts $internal "corner $corner"
    puts $internal [flow::capture report_clock_latency -clock clk -corner $corner -include_internal_latency -digits 1]
    puts $internal [flow::capture report_clock_skew -clock clk -corner $corner -include_internal_latency -digits 1]
}
close $internal

flow::check_constrained
