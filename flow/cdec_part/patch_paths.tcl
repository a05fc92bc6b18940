# cdec_part paths through the patch

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib patch.tcl]
set build [flow::env FLOW_BUILD]
set mode [flow::env SIGNOFF_MODE]
set ::clock_tree_built 1
flow::open_stage patch_paths $build/final.odb
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
patch::read [flow::env FLOW_PATCH_LIST]

flow::step "time every net of the patch in mode $mode"
set nets {}
foreach connect $patch::connects {
  if {[lindex $connect 1] ni $nets} {
    lappend nets [lindex $connect 1]
  }
}
file mkdir $build/reports
patch::report_paths $build/reports/patch_paths_$mode.rpt $nets
