# bingata_cdec timing view of one corner

source [file join [file dirname [info script]] setup.tcl]
set build [flow::env FLOW_BUILD]
set corner [flow::env FLOW_CORNER]
set ::clock_tree_built 1
flow::open_stage view_$corner $build/final.odb $corner
set_propagated_clock [all_clocks]
read_spef [flow::env FLOW_SPEF]

flow::step "write the $corner timing view"
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
puts "view: wrote $build/${design}_$corner.lib"
