# cdec_part static drop of the grid at the floorplan

source [file join [file dirname [info script]] setup.tcl]
flow::open_stage drop [flow::env FLOW_BUILD]/floorplan.odb
set build [flow::env FLOW_BUILD]
# A test writes its reports elsewhere
set reports [flow::env FLOW_DROP_REPORTS $build/reports]
file mkdir $reports

set supply 0.70
set cell_power 0.010
set macro_power [dict create $line_buffer_master 0.0012 $tile_buffer_master 0.0015]
# The partition's share of the static drop at full load; a test lowers it
set limit_pct [flow::env FLOW_DROP_LIMIT 0.4]

# The cells are not placed yet, so their estimated power is spread over the
# tap cells, which stand in every row at the tap interval
set block [ord::get_db_block]
flow::step "set the loads"
set taps {}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $macro_power [$master getName]]} {
    set power [dict get $macro_power [$master getName]]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    lappend taps $inst
  }
}
if {![llength $taps]} {
  flow::fail "no tap cells to carry the cells' power"
}
set tap_power [expr {$cell_power / [llength $taps]}]
foreach inst $taps {
  set_pdnsim_inst_power -inst [$inst getName] -power $tap_power
}
set total [expr {$total + $cell_power}]
puts [format "drop load: register files %.1f mW, cells %.1f mW over %d taps, total %.1f mW" \
  [expr {($total - $cell_power) * 1e3}] [expr {$cell_power * 1e3}] [llength $taps] [expr {$total * 1e3}]]

flow::step "solve the grid"
# The slow cells' library, read first, would set the supply to 0.63 V
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
# With no source file, the solver feeds each net at its supply pins (the M6 straps)
set report [open $reports/drop.rpt w]
puts $report [format "load %.1f mW at %.2f V, fed at the M6 supply pins, limit %.1f%%" \
  [expr {$total * 1e3}] $supply $limit_pct]
set failed {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports/drop_$net.csv
  set handle [open $reports/drop_$net.csv]
  set worst 0.0
  set pins 0
  set unread 0
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    set volts [string trim [lindex $fields end]]
    if {![string is double -strict $volts]} {
      # Only the header may carry no number
      if {$pins || $unread} {
        flow::fail "drop: unparsed line in $reports/drop_$net.csv: $line"
      }
      incr unread
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $handle
  if {!$pins} {
    flow::fail "drop: no pin voltages in $reports/drop_$net.csv"
  }
  set pct [expr {100 * $worst / $supply}]
  set line [format "%s worst %.2f mV, %.2f%% of the supply, over %d pins" $net [expr {$worst * 1e3}] $pct $pins]
  puts $report $line
  puts "figure drop $line"
  if {$pct > $limit_pct} {
    lappend failed $net
  }
}
close $report
if {[llength $failed]} {
  flow::fail "drop: $failed above the partition's share of $limit_pct%"
}
