# bingata_cdec static drop of the grid at the floorplan

source [file join [file dirname [info script]] setup.tcl]
flow::open_stage drop [flow::env FLOW_BUILD]/floorplan.odb
set build [flow::env FLOW_BUILD]

# M8 and M9 carry only supply, and the platform gives them no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Full-load power
# The SRAMs take the specification's figures, the partitions their own SRAMs plus a share
# of the standard-cell power, which is estimated at 45 mW for the block. That share goes by
# cell count: the top's from its netlist, the partitions' at 22,000 each.
set supply 0.70
set cell_power 0.045
set part_macro_power 0.0078
set part_cells 22000
set sram_power {fakeram_256x128 0.0030 fakeram_256x64 0.0022}

set top_cells 0
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        lappend taps $inst
    } else {
        incr top_cells
    }
}
set top_power [expr {$cell_power * $top_cells / double($top_cells + 4 * $part_cells)}]
set part_power [expr {$part_macro_power + $cell_power * $part_cells / double($top_cells + 4 * $part_cells)}]

flow::step "set the loads"
# The top's cells are not placed yet, so their power is spread evenly over the tap
# cells, which stand in every row of the bands at the tap interval.
set total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $part_power
        set total [expr {$total + $part_power}]
    } elseif {[dict exists $sram_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
        set total [expr {$total + [dict get $sram_power $master]}]
    }
}
set tap_power [expr {$top_power / [llength $taps]}]
foreach inst $taps {
    set_pdnsim_inst_power -inst [$inst getName] -power $tap_power
}
set total [expr {$total + $top_power}]
puts [format "drop load: partitions %.1f mW each, top cells %.1f mW, total %.1f mW" \
    [expr {$part_power * 1e3}] [expr {$top_power * 1e3}] [expr {$total * 1e3}]]

flow::step "place the bumps"
# Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating in both
# directions, and each feeds the M9 straps under its footprint.
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set columns [expr {int($die_w / $bump_pitch)}]
set rows [expr {int($die_h / $bump_pitch)}]
set x0 [expr {($die_w - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_h - ($rows - 1) * $bump_pitch) / 2}]
set files [dict create VDD [open $build/bumps_VDD.csv w] VSS [open $build/bumps_VSS.csv w]]
set count [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set volts [expr {$net eq "VDD" ? $supply : 0.0}]
        puts [dict get $files $net] [format "%.3f, %.3f, %.1f, %.3f" \
            [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}] $bump_size $volts]
        dict incr count $net
    }
}
dict for {net handle} $files {
    close $handle
}
puts "drop bumps: $columns x $rows, [dict get $count VDD] VDD and [dict get $count VSS] VSS"

flow::step "solve the grid"
# The slow cells' library, read first, would set the supply to 0.63 V
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
# The worst drop is read from the pin voltages, against the supply
set report [open $reports/drop.rpt w]
puts $report [format "load %.1f mW at %.2f V, bumps %d x %d at %.0f um, %.0f um footprint" \
    [expr {$total * 1e3}] $supply $columns $rows $bump_pitch $bump_size]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build/bumps_$net.csv -voltage_file $reports/drop_$net.csv
    set handle [open $reports/drop_$net.csv]
    set worst 0.0
    set pins 0
    foreach line [split [read $handle] \n] {
        set fields [split $line ,]
        if {[llength $fields] < 3 || ![string is double -strict [string trim [lindex $fields end]]]} {
            continue
        }
        set volts [string trim [lindex $fields end]]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
        incr pins
    }
    close $handle
    set line [format "%s worst %.2f mV, %.2f%% of the supply, over %d pins" $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $pins]
    puts $report $line
    puts "figure drop $line"
}
close $report
