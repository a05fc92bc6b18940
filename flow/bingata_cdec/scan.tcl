# bingata_cdec scan flops

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] chains.tcl]
flow::open_stage scan [flow::env FLOW_BUILD]/floorplan.odb

flow::step "swap flops for scan flops"
chains::swap $scan_flop_pattern $scan_twin_map $scan_keep_plain scan_en
scan::open_clock_gates $clock_gate_pattern SE test_mode

flow::check_supplies
flow::report_figures scan
flow::save scan
