# Constraints of one mode as plain SDC

source [file join [file dirname [info script]] flow.tcl]
set mode [flow::env SIGNOFF_MODE]
set flow::stage sdc_$mode
set ::clock_tree_built 1
flow::read_kit {slow fast}
read_db [flow::env FLOW_BUILD]/final.odb

# Read the parasitics ahead of the constraints, so that each port budget refers to the
# register nearest the mean arrival of the routed clock tree
foreach corner {slow fast} {
  read_spef -corner $corner [flow::env FLOW_SPEF_[string toupper $corner]]
}
flow::read_constraints [flow::env FLOW_SDC]
set_propagated_clock [all_clocks]

flow::step "write the $mode constraints"
set path [flow::env FLOW_SDC_OUT]
write_sdc $path
puts "view: wrote $path"
