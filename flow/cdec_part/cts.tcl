# cdec_part clock tree

source [file join [file dirname [info script]] setup.tcl]
flow::open_stage cts [flow::env FLOW_BUILD]/placed.odb

flow::step "build the clock tree"
set_wire_rc -clock -layer $clock_wire_layer
pnr::clock_tree $clock_max_skew
report_cts -out_file [flow::env FLOW_BUILD]/reports/cts.rpt

# Read the constraints again so that the port budgets count from the tree
set ::clock_tree_built 1
flow::read_constraints [flow::env FLOW_SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stop if the register files were left on a tree of their own
flow::check_macro_clocks $macro_clock_pins $macro_clock_offset

flow::step "repair timing"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
flow::buffer_bare_ports $port_buffer_cell $bare_ports

flow::step "detailed placement"
detailed_placement
check_placement
estimate_parasitics -placement

flow::check_constrained
flow::check_supplies
flow::report_figures cts
flow::save cts
