# cdec_part timing view of one corner

source [file join [file dirname [info script]] setup.tcl]
set corner [flow::env FLOW_CORNER]
flow::open_stage view_$corner [flow::env FLOW_BUILD]/placed.odb $corner

flow::step "write the $corner timing view"
estimate_parasitics -placement
write_timing_model -library_name cdec_part_$corner [flow::env FLOW_BUILD]/cdec_part_$corner.lib
