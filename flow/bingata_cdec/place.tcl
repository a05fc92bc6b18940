# bingata_cdec placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] chains.tcl]
flow::open_stage place [flow::env FLOW_BUILD]/scan.odb
# Placement and repairs price the power of random inputs, each register's clock
# pin by its clock (run T25 against T24: 0.72 mW less at full load)
pnr::price_power
pnr::skip_noise_cures
set build [flow::env FLOW_BUILD]
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

flow::step "place the spare groups"
# The bands and channels follow from where the partitions stand. The flops start on
# the clk port and move to a gated leaf before the tree is built.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}] \
    core_lx core_ly core_ux core_uy
set part_xs {}
set part_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set box [$inst getBBox]
        lappend part_xs [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
        lappend part_ys [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
    }
}
lassign [lsort -real -unique $part_xs] array_lx west_ux east_lx array_ux
lassign [lsort -real -unique $part_ys] array_ly south_uy north_ly array_uy
set regions [dict create \
    south [list $core_lx $core_ly $core_ux $array_ly] \
    north [list $core_lx $array_uy $core_ux $core_uy] \
    west [list $core_lx $array_ly $array_lx $array_uy] \
    row_channel [list $array_lx $south_uy $array_ux $north_ly] \
    column_channel [list $west_ux $array_ly $east_lx $array_uy]]
set anchors [concat [spares::lattice $spare_lattice $regions] $spare_anchors]
spares::insert $anchors [[$block findBTerm clk] getNet] $reports/spares.rpt
global_connect
flow::check_spares

flow::step "global placement"
# Units are held in their bands by region, so the density is that of a full band after
# repair rather than of the whole core.
# Timing weights the nets, but the placer's own buffering and sizing are undone. Kept,
# they left 6,044 buffers on scan_en and the wide enables in run S3, placed at an
# overflow of 0.3 where wires still run long, about twice what design-rule repair
# needs on the final placement.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

flow::step "stitch the scan chains"
# Chains are stitched by location here, and again along the clock tree once it is built
set flops [chains::scan_flops $scan_cell_pattern]
set targets [chains::partition_targets $scan_core_chains]
set walks [chains::order [dict get $flops clk] $scan_core_chains $scan_bands [lmap target $targets {lrange $target 2 3}]]

set register_chain $scan_core_chains
set register_out [$block findBTerm "scan_out\[$register_chain\]"]
lappend walks {*}[chains::order [dict get $flops cfg_clk] 1 $scan_bands [list [chains::center $register_out]]]
lappend targets [list $register_chain $register_out]
chains::connect $targets $walks $scan_keep_plain $reports/scan_chains.rpt
set lengths [lmap walk [lrange $walks 0 end-1] {llength $walk}]
puts "scan: top segments on clk hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, cfg_clk chain [llength [lindex $walks end]]"

flow::step "build the scan enable tree"
scan::enable_tree scan_en $scan_enable_levels $scan_enable_root scan_en_tree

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

flow::step "repair setup"
# Hold waits for the clock tree, since ideal clocks show neither its skew nor its
# shared paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

flow::step "report timing"
set summary [open $reports/place_timing.rpt w]
puts $summary [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner {slow fast} {
    set line [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $summary $line
    puts "figure $line"
}
close $summary
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew capacitance fanout} \
        > $reports/place_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew capacitance fanout} \
        > $reports/place_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_design_rules.rpt

flow::step "report the bands"
# Bands and channels follow from where the partitions stand. Utilization counts every
# placed cell, taps and buffers too, against the row area left beside the blocks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
set part_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set box [$inst getBBox]
        lappend part_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
}
set xs [lsort -real -unique [concat [lmap box $part_boxes {lindex $box 0}] [lmap box $part_boxes {lindex $box 2}]]]
set ys [lsort -real -unique [concat [lmap box $part_boxes {lindex $box 1}] [lmap box $part_boxes {lindex $box 3}]]]
lassign $xs array_lx west_ux east_lx array_ux
lassign $ys array_ly south_uy north_ly array_uy
lassign $core_box core_lx core_ly core_ux core_uy
set bands [list \
    west [list $core_lx $core_ly $array_lx $core_uy] \
    south [list $array_lx $core_ly $core_ux $array_ly] \
    north [list $array_lx $array_uy $core_ux $core_uy] \
    channels [list $array_lx $array_ly $array_ux $array_uy]]
set band_report [open $reports/place_bands.rpt w]
puts $band_report [format "%-9s %8s %8s %10s %10s %6s" band width height cells_um2 free_um2 util]
foreach {band box} $bands {
    lassign $box lx ly ux uy
    set used 0.0
    set blocked 0.0
    foreach inst [$block getInsts] {
        set ibox [$inst getBBox]
        set x0 [expr {max($lx, [$ibox xMin] / double($dbu))}]
        set y0 [expr {max($ly, [$ibox yMin] / double($dbu))}]
        set x1 [expr {min($ux, [$ibox xMax] / double($dbu))}]
        set y1 [expr {min($uy, [$ibox yMax] / double($dbu))}]
        if {$x1 <= $x0 || $y1 <= $y0} {
            continue
        }
        set overlap [expr {($x1 - $x0) * ($y1 - $y0)}]
        if {[[$inst getMaster] isBlock]} {
            set blocked [expr {$blocked + $overlap}]
        } else {
            set used [expr {$used + $overlap}]
        }
    }
    set free [expr {($ux - $lx) * ($uy - $ly) - $blocked}]
    set line [format "%-9s %8.2f %8.2f %10.1f %10.1f %6.3f" $band [expr {$ux - $lx}] [expr {$uy - $ly}] $used $free [expr {$used / $free}]]
    puts $band_report $line
    puts "figure band $line"
}
set channel_line [format "channels %.2f um between columns, %.2f um between rows" [expr {$east_lx - $west_ux}] [expr {$north_ly - $south_uy}]]
puts $band_report $channel_line
puts "figure $channel_line"
close $band_report

flow::check_spares
flow::check_constrained
flow::check_macros $macro_orients
flow::check_supplies
flow::report_figures place
flow::save placed 1
write_verilog $build/placed.v
