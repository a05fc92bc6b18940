# bingata_cdec routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow::open_stage route [flow::env FLOW_BUILD]/cts.odb
# Placement and repairs price the power of random inputs, each register's clock
# pin by its clock (run T25 against T24: 0.72 mW less at full load)
pnr::price_power
pnr::skip_noise_cures
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set build [flow::env FLOW_BUILD]
set reports $build/reports

flow::step "global route"
# The return and fill buses cross the partitions on M7 and on the M6 bands that the
# partitions leave open, which their abstracts show as the only free M6 over them.
set_routing_layers -signal $signal_layers -clock $clock_layers
flow::global_route $reports/congestion.rpt
estimate_parasitics -global_routing
flow::report_slack "after global route"

flow::step "repair after global route"
# Hold waits for the repair on extracted wires
if {[flow::needs_repair]} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin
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
# Port budgets count from the registers' mean clock arrival at the time the constraints
# are read, so they are read again on extracted wires. Read before, the inputs started
# about 9 ps late at FF, and hold on them read 13.8 ps here and 4.6 ps at sign-off (run T7).
flow::extract
flow::read_constraints [flow::env FLOW_SDC]
set_propagated_clock [all_clocks]
pnr::repair_routed [flow::env PLATFORM_DIR]/rcx_patterns.rules $route_setup_margin $hold_margin $slew_margin \
    $hold_setup_margin
flow::report_slack "after repair on extracted wires"

# Fill the rows after routing, since fillers carry only the rails
filler_placement $filler_masters
check_placement
flow::check_supplies

set violations [pnr::route_violations $reports/route_drc_final.rpt]
set opens [pnr::wiring_faults]

# Mend what the routes after the last repair left, such as a ring of wire on a clock net
if {$violations || $opens} {
    puts "route: mending $violations router violations and $opens wiring faults"
    pnr::mend_routing
    set violations [pnr::route_violations $reports/route_drc_final.rpt]
    set opens [pnr::wiring_faults]
}

# Route a net again where its wire still has a fault
# A loop of M1 through a clock gate's long CLK pin on a clock leaf net came back on
# every route (run T12). It joins one net to itself, and sign-off's routing and LVS
# checks read no open or short in it, so loops are listed and kept.
if {$opens} {
    set nets [lsort -unique [lmap fault [pnr::wiring_fault_list] {lindex $fault 1}]]
    puts "route: routing $nets again"
    global_route -start_incremental
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc_again.rpt -droute_end_iter $route_iterations
    set violations [pnr::route_violations $reports/route_drc_final.rpt]
    set loops [lsearch -all -inline -index 0 [pnr::wiring_fault_list] Loop]
    set opens [expr {[pnr::wiring_faults] - [llength $loops]}]
    set handle [open $reports/route_loops.rpt w]
    foreach fault $loops {
        puts $handle [lindex $fault 1]
    }
    close $handle
    puts "route: [llength $loops] loops kept on [lsort -unique [lmap fault $loops {lindex $fault 1}]]"
}
puts "route: $violations router violations, $opens wiring faults"

# Keep a failed route under its own name for inspection
if {$violations || $opens} {
    flow::save routed_failed 1
    flow::fail "routing left $violations violations and $opens wiring faults"
}

# Save before extraction, which drops the router's patches
flow::save routed 1
file delete $build/routed_failed.odb $build/routed_failed.def

flow::check_spares

flow::step "time the routed top"
flow::extract
flow::read_constraints [flow::env FLOW_SDC]
set_propagated_clock [all_clocks]
flow::check_constrained
flow::report_figures route
