# cdec_part clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib chains.tcl]
source [file join [file dirname [info script]] .. lib clocks.tcl]
flow::open_stage cts [flow::env FLOW_BUILD]/placed.odb
set build [flow::env FLOW_BUILD]
set reports $build/reports
set block [ord::get_db_block]

flow::step "take the register-file clock pins off the tree"
# The tree builder gives the register files a branch of their own, which reached them
# about 27 ps after the register mean (run S3), and hold buffers on their inputs followed.
# Their pins go back on the register tree once it is built.
set macro_clocks [clocks::detach_macros $macro_clock_pins]
puts "clock: [expr {[llength $macro_clocks] / 2}] register-file clock pins set aside"

flow::step "take the spare flops off the clock"
spares::detach_flops

flow::step "split the clock gates"
# Each gate then drives its flops without leaf buffers, which takes a level out of
# the tree. The root gate is set to its largest SLVT size beforehand and kept there,
# and the tree builder sizes the other gates among the SLVT ones only.
clocks::split_gates $clock_gate_pattern $clock_gate_sinks [list $root_clock_gate]
set root_gate [$block findInst $root_clock_gate]
$root_gate swapMaster [[ord::get_db] findMaster $root_clock_gate_master]
set_dont_touch [get_cells $root_clock_gate]
set_dont_use [get_lib_cells $clock_gate_dont_use]
global_connect
detailed_placement

# Buffer the test pins of the new gates
# The flow's mode holds test_mode by case analysis, and the repair leaves a constant
# net alone, but sign-off judges its slew.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
detailed_placement

flow::step "build the clock tree"
set_wire_rc -clock -layer $clock_wire_layer
pnr::clock_tree $clock_max_skew $clock_buffers
report_cts -out_file $reports/cts.rpt
spares::hang_flops
spares::hold_flops

flow::step "hang the register files on the register tree"
# A register file takes 50 ps of hold on every input, so it is clocked ahead of the
# registers that write it, which saves a hold buffer or two on each of its inputs.
# Its reads then start early too, and its writes have over 150 ps of setup to spare.
set ::clock_tree_built 1
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk slow] - $macro_clock_lead}]
clocks::hang_macros $macro_clocks $macro_clock_buffer $macro_clock_tries $macro_clock_window $macro_clock_reach \
  $macro_buffer_offset $target $reports/cts_macros.rpt
global_connect
detailed_placement

flow::step "stitch the scan chains along the clock tree"
# Each chain takes a run of flops in the tree's depth-first order, so most shift paths
# join two flops on one leaf net and need no hold buffers. The location order of the
# placement stage had most of them on different branches.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match $scan_cell_pattern [[$inst getMaster] getName]] && ![flow::is_spare $inst]} {
    dict set flops [$inst getName] 1
  }
}
set order [chains::tree_order [[$block findBTerm clk] getNet] $flops]
if {[llength $order] != [dict size $flops]} {
  flow::fail "the clock tree reaches [llength $order] of [dict size $flops] scan flops"
}

# Give the lowest run to the lowest chain pins, and start each run near its scan input
set total [llength $order]
set runs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set run [lrange $order [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  set ys [lmap inst $run {lindex [chains::center $inst] 1}]
  lappend runs [list [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}] $run]
}
set pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    flow::fail "no port for scan chain $chain"
  }
  lappend pins [list $chain $scan_in $scan_out [lindex [chains::center $scan_in] 1]]
}
set walks {}
set lines {}
foreach item [lsort -integer -index 0 $runs] pin [lsort -integer -index 3 $pins] {
  lassign $pin chain scan_in scan_out
  set run [lindex $item 1]
  lassign [chains::center $scan_in] pin_x pin_y
  lassign [chains::center [lindex $run 0]] first_x first_y
  lassign [chains::center [lindex $run end]] last_x last_y
  if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
    set run [lreverse $run]
  }
  if {[string match $scan_exclude_pattern [chains::last_name $run]]} {
    flow::fail "chain $chain ends on [chains::last_name $run]"
  }
  chains::stitch $scan_in $run $scan_out
  set line [format "%-5d %5d %-12s %-13s %s %s" $chain [llength $run] [$scan_in getName] [$scan_out getName] \
    [chains::first_name $run] [chains::last_name $run]]
  lappend lines [list $chain $line]
  puts "scan: $line"
  lappend walks $run
}
set handle [open $reports/scan_chains.rpt w]
puts $handle [format "%-5s %5s %-12s %-13s %s" chain flops scan_in scan_out "first and last flop"]
foreach item [lsort -integer -index 0 $lines] {
  puts $handle [lindex $item 1]
}
close $handle
puts "scan: [chains::drop_unread_buffers] buffers of the location order dropped"

# Count the shift paths whose two flops share a leaf net
set shared 0
set hops 0
foreach walk $walks {
  foreach from [lrange $walk 0 end-1] to [lrange $walk 1 end] {
    incr hops
    if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
      incr shared
    }
  }
}
puts "scan: $shared of $hops shift paths join two flops on one leaf net"

# Read the constraints again so that the port budgets count from the tree
flow::read_constraints [flow::env FLOW_SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stop if a register file stands far from the register mean
flow::check_macro_clocks $macro_clock_pins $macro_clock_offset

flow::step "repair timing"
# Hold is padded only at the ends that miss its margin. Padding the ends that
# met it as well left the partition's input ports with three delay cells a bit
# where one or two served (run S8).
repair_timing -setup -setup_margin $setup_margin
pnr::repair_hold $hold_margin
flow::buffer_bare_ports $port_buffer_cell $bare_ports

flow::step "detailed placement"
detailed_placement
check_placement
estimate_parasitics -placement

flow::check_spares
flow::check_constrained
flow::check_supplies
flow::report_figures cts
flow::save cts
