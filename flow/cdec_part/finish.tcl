# cdec_part final layout

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clocks.tcl]
set build [flow::env FLOW_BUILD]
set source [flow::env FLOW_SOURCE]
set ::clock_tree_built 1
flow::open_stage finish $build/$source.odb
set_propagated_clock [all_clocks]

flow::step "write the final layout from $source"
flow::check_macros $macro_orients
flow::check_supplies
flow::save final 1
write_verilog $build/final.v
write_sdc $build/final.sdc

flow::step "extract parasitics"
flow::extract

flow::step "measure the root gates' enable flops"
set distance [clocks::report_enable_flops $root_gate_pattern $build/reports/root_gates.rpt]
puts [format "figure root_gate_enable_max_um %.1f" $distance]

flow::check_spares
flow::check_constrained
flow::report_figures final
