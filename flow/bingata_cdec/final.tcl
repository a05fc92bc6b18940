# bingata_cdec final views

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clocks.tcl]
set ::clock_tree_built 1
flow::open_stage final [flow::env FLOW_ROUTED]
set_propagated_clock [all_clocks]
set build [flow::env FLOW_BUILD]

flow::step "extract parasitics"
flow::extract

# Read the constraints again, so that port budgets count from the extracted clock tree
flow::read_constraints [flow::env FLOW_SDC]
set_propagated_clock [all_clocks]

flow::step "write the final views"
write_db $build/final.odb
write_def $build/final.def
# The netlist for simulation leaves out the cells that have no function
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $build/final.v
write_verilog -include_pwr_gnd $build/final_supplies.v
puts "view: wrote final.odb, final.def, final.v and final_supplies.v"

flow::step "measure the root gates' enable flops"
set distance [clocks::report_enable_flops $root_gate_pattern $build/reports/root_gates.rpt]
puts [format "figure root_gate_enable_max_um %.1f" $distance]

flow::check_spares
flow::check_constrained
flow::check_macros $macro_orients
flow::check_supplies
flow::report_figures final
