# cdec_part metal-only patch

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib patch.tcl]
set build [flow::env FLOW_BUILD]
set base [flow::env FLOW_BASE]
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1
flow::open_stage patch $base/final.odb
set_propagated_clock [all_clocks]
patch::read [flow::env FLOW_PATCH_LIST]
set cells [patch::cells]

flow::step "apply the patch"
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
set nets [patch::apply]
patch::unroute $nets
global_route -end_incremental

flow::step "route the changed nets"
detailed_route -output_drc $reports/patch_drc.rpt -droute_end_iter $route_iterations -verbose 1

flow::step "check the patched layout"
patch::check_cells $cells
patch::check_spares
check_placement
flow::check_supplies
set violations [pnr::route_violations $reports/patch_drc_final.rpt]
set opens [pnr::wiring_faults]
puts "patch: $violations router violations, $opens wiring faults"
flow::check_obstructions_free [[ord::get_db_tech] findLayer $band_layer]
flow::check_obstructions_free [[ord::get_db_tech] findLayer $pin_layer_vertical]
if {$violations || $opens} {
  flow::save patch_failed 1
  flow::fail "the patch left $violations violations and $opens wiring faults"
}

flow::step "write the patched layout"
flow::save final 1
file delete $build/patch_failed.odb $build/patch_failed.def
write_verilog $build/final.v
write_sdc $build/final.sdc
flow::extract
flow::check_constrained
flow::report_figures final
