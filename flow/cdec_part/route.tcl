# cdec_part routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow::open_stage route [flow::env FLOW_BUILD]/cts.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set build [flow::env FLOW_BUILD]
set reports $build/reports

flow::step "global route"
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
flow::global_route $reports/congestion.rpt
estimate_parasitics -global_routing
flow::report_slack "after global route"

flow::step "repair after global route"
# Repair only what the routes broke, and route those nets again. Setup repair
# changes the cells of failing paths alone: sizing every cell together resized
# 473 cells for two endpoints in run S8 and pushed 16 ends under the hold
# margin, which then took 242 delay cells.
if {[flow::needs_repair]} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  pnr::repair_setup_few $route_setup_margin
  pnr::repair_hold $hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  flow::report_slack "after repair"
} else {
  puts "route: nothing to repair"
}
if {[worst_slack -max] < $route_wns_floor} {
  flow::fail "setup after global route is worse than $route_wns_floor ps"
}

flow::step "detailed route"
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

flow::step "repair on extracted wires"
# Mend what the estimates missed, such as slew on a long hold-buffer net
pnr::repair_routed [flow::env PLATFORM_DIR]/rcx_patterns.rules $route_setup_margin $hold_margin $slew_margin \
  $hold_setup_margin
flow::report_slack "after repair on extracted wires"

# Fill the rows after routing, since fillers carry only the rails
filler_placement $filler_masters
check_placement
flow::check_supplies

set violations [pnr::route_violations $reports/route_drc_final.rpt]
set opens [pnr::wiring_faults]
puts "route: $violations router violations, $opens wiring faults"
flow::check_obstructions_free [[ord::get_db_tech] findLayer $band_layer]
flow::check_obstructions_free [[ord::get_db_tech] findLayer $pin_layer_vertical]

# Keep a failed route under its own name for inspection
if {$violations || $opens} {
  flow::save routed_failed 1
  flow::fail "routing left $violations violations and $opens wiring faults"
}

# Save before extraction, which drops the router's patches
flow::save routed 1
file delete $build/routed_failed.odb $build/routed_failed.def

flow::check_spares

flow::step "time the routed partition"
flow::extract
flow::check_constrained
flow::report_figures route
