# cdec_part placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
flow::open_stage place [flow::env FLOW_BUILD]/scan.odb
set build [flow::env FLOW_BUILD]
set block [ord::get_db_block]
file mkdir $build/reports

flow::step "place the spare groups"
# The flops start on the clk pin and move to a gated leaf before the tree is built
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
set anchors [concat [spares::lattice $spare_lattice [dict create core $core_box]] $spare_anchors]
spares::insert $anchors [[$block findBTerm clk] getNet] $build/reports/spares.rpt
global_connect
flow::check_spares

flow::step "global placement"
# The placer's own buffering and sizing are undone, since design-rule repair on the
# final placement needs fewer buffers
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

flow::step "stitch the scan chains"
set order [scan::order $scan_cell_pattern $scan_chains $scan_bands]
scan::stitch $order scan_in scan_out $scan_exclude_pattern

flow::step "repair design rules"
estimate_parasitics -placement
repair_design

# Stop if scan_en was left without a buffer tree
set enable_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]]]]
puts "scan: scan_en drives $enable_loads pins at its port"
if {$enable_loads > $scan_enable_fanout} {
  flow::fail "scan_en is not buffered"
}

flow::step "detailed placement"
detailed_placement
check_placement

flow::step "repair timing"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

flow::check_spares
flow::check_constrained
flow::check_macros $macro_orients
flow::check_supplies
flow::report_figures place
flow::save placed 1
write_verilog $build/placed.v
