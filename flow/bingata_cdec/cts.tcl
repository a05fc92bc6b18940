# bingata_cdec clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] chains.tcl]
source [file join [file dirname [info script]] .. lib clocks.tcl]
flow::open_stage cts [flow::env FLOW_BUILD]/placed.odb
# Placement and repairs price the power of random inputs, each register's clock
# pin by its clock (run T25 against T24: 0.72 mW less at full load)
pnr::price_power
pnr::skip_noise_cures
set build [flow::env FLOW_BUILD]
set reports $build/reports
set block [ord::get_db_block]

# Read the partition's clock insertion delay from its timing view at each corner
proc partition_insertion {libraries} {
    foreach library $libraries {
        if {![string match *$::partition_master* [file tail $library]]} {
            continue
        }
        set handle [open $library]
        set text [read $handle]
        close $handle
        set start [string first max_clock_tree_path $text]
        if {$start < 0 || ![regexp {values\s*\(\s*"\s*([-0-9.eE]+)} [string range $text $start end] -> delay]} {
            flow::fail "$library gives no clock tree path at its clock pin"
        }
        return $delay
    }
    flow::fail "no timing view of $::partition_master among the libraries"
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_clock_cell {master} {
    foreach pattern $::clock_cell_patterns {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# Return the latency of a clock pin at one corner, midway between early and late
proc pin_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        flow::fail "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

flow::step "read the partition insertion delay"
set insertion [dict create \
    slow [partition_insertion [flow::env LIBS_SLOW]] \
    fast [partition_insertion [flow::env LIBS_FAST]]]
dict for {corner delay} $insertion {
    puts [format "clock: partition flops stand %.1f ps behind the clk pin at %s" $delay $corner]
}

# Derive the partitions' lag at SS from the lag asked for at FF
set partition_lag [dict create fast $partition_lag_fast]
dict set partition_lag slow [expr {($partition_lag_fast + $clock_tree_ratio * [dict get $insertion slow] \
    - [dict get $insertion fast]) / $clock_tree_ratio}]
puts [format "clock: partition flops set %.1f ps behind the register mean at slow, %.1f at fast" \
    [dict get $partition_lag slow] [dict get $partition_lag fast]]

flow::step "take the SRAM clock pins off the tree"
# The tree builder would give the SRAMs a short branch of their own, about 150 ps ahead
# of the registers that read them, and hold buffers on every SRAM input would follow.
# Their pins go back on a leaf of the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $data_sram_master && $master ne $tag_sram_master} {
        continue
    }
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
}
puts "clock: [expr {[llength $sram_clocks] / 2}] SRAM clock pins set aside"

flow::step "take the spare flops off the clock"
spares::detach_flops

flow::step "split the clock gates"
# A gate that synthesis inferred for a wide register drives flops across a whole band.
# Copies beside each group of flops clock them directly, which takes the leaf level and
# its long wires out of the tree. The root gates of the units stay whole.
set whole_gates {}
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]] && ![string match $split_gate_pattern [$inst getName]]} {
        lappend whole_gates [$inst getName]
    }
}
clocks::split_gates $clock_gate_pattern $clock_gate_sinks $whole_gates
clocks::start_gates $clock_gate_pattern $whole_gates $clock_gate_start
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

flow::step "build the clock tree"
# The tree builder takes a latency set on a clock pin as skew to build, and removes it.
# With such latencies it spends no skew on timing, so the long paths in u_meta_cache lose
# the skew that helped their setup.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set_clock_latency [dict get $partition_lag slow] [get_pins [$inst getName]/clk]
    }
}
set_wire_rc -clock -layer $clock_wire_layer
set_cts_config -tree_buf $clock_trunk_buffers
pnr::clock_tree $clock_max_skew $clock_buffers $clock_root_buffer 1
report_cts -out_file $reports/cts.rpt
spares::hang_flops
spares::hold_flops

flow::step "hang the SRAMs on the register tree"
# Walk down from the SRAM's old net through the tree's buffers, but not through further
# clock gates, to the leaf buffers. A sibling of one leaf buffer then drives the SRAM
# alone, because an SRAM clock pin takes 25 fF, which on a shared leaf made the SRAM and
# the leaf's registers about 90 ps late. The sibling is tried on the nearest leaves, at
# the SRAM and beside the leaf, and kept where the SRAM comes nearest the register mean.
set ::clock_tree_built 1
estimate_parasitics -placement
set target [mean_clock_arrival clk slow]
set dbu [$block getDbUnitsPerMicron]
set sibling_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach {pin root} $sram_clocks {
    lassign [center $pin] pin_x pin_y
    set nets [list $root]
    set leaves {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sink 0
        set driver ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[is_clock_cell $master]} {
                set output [lindex [lmap term [[$iterm getInst] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                set sink 1
            }
        }
        # A sibling of an inverting leaf would clock the SRAM on the other edge
        if {!$sink || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [center $driver] driver_x driver_y
        lappend leaves [list $driver [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]]
    }
    if {![llength $leaves]} {
        flow::fail "no buffered register leaf under the clock net of [[$pin getInst] getName]"
    }

    # Build the sibling and its net to the SRAM
    set sram_name [[$pin getInst] getName]
    set sibling [odb::dbInst_create $block $sibling_master "${sram_name}_clock_buffer"]
    set sram_net [odb::dbNet_create $block "${sram_name}_clock"]
    $sram_net setSigType CLOCK
    [$sibling findITerm Y] connect $sram_net
    $pin connect $sram_net
    $sibling setPlacementStatus PLACED
    set sram_pin [get_pins $sram_name/$sram_clock_pin]

    # Try the nearest leaves
    set best {}
    foreach leaf [lrange [lsort -real -index 1 $leaves] 0 [expr {$sram_leaf_tries - 1}]] {
        lassign $leaf driver distance
        set input [[$driver findITerm A] getNet]
        foreach place [list [list [expr {round($pin_x + $sram_buffer_offset * $dbu)}] $pin_y] [$driver getLocation]] {
            set sibling_input [$sibling findITerm A]
            if {[$sibling_input getNet] ne "NULL"} {
                $sibling_input disconnect
            }
            $sibling_input connect $input
            $sibling setLocation {*}$place
            estimate_parasitics -placement
            set offset [expr {[pin_latency $sram_pin slow] - $target}]
            if {![llength $best] || abs($offset) < abs([lindex $best 0])} {
                set best [list $offset $driver $input $place $distance]
            }
        }
    }
    lassign $best offset driver input place distance
    [$sibling findITerm A] disconnect
    [$sibling findITerm A] connect $input
    $sibling setLocation {*}$place
    puts [format "clock: %s/%s on a sibling of %s (%.1f um away), %.1f ps from the register mean" \
        $sram_name $sram_clock_pin [$driver getName] $distance $offset]
}
global_connect
detailed_placement

flow::step "pull the enable flops onto the root gates"
# The tree builder moves each root gate towards its loads, up to 100 um from the
# flop that drives its enable (run T17), so the flops follow their gates once it is built.
clocks::pull_enable_flops $root_gate_pattern
clocks::rehang_enable_flops $root_gate_pattern
detailed_placement

flow::step "stitch the scan chains along the clock tree"
# Each chain takes a run of flops in the tree's depth-first order, so most shift paths
# join two flops on one leaf net and need no hold buffers. The location order of the
# placement stage had most of them on different branches.
set flops [chains::scan_flops $scan_cell_pattern]
set core_flops [dict create]
foreach inst [dict get $flops clk] {
    dict set core_flops [$inst getName] 1
}
set order [chains::tree_order [[$block findBTerm clk] getNet] $core_flops]
if {[llength $order] != [dict size $core_flops]} {
    flow::fail "the clock tree reaches [llength $order] of [dict size $core_flops] scan flops on clk"
}
set targets [chains::partition_targets $scan_core_chains]
set total [llength $order]
set pieces {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set piece [lrange $order [expr {$chain * $total / $scan_core_chains}] [expr {($chain + 1) * $total / $scan_core_chains - 1}]]
    set ys [lmap inst $piece {lindex [chains::center $inst] 1}]
    set middle_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    lappend pieces [list $middle_y $piece]
}

# Give the lowest piece to the lowest partition pin, and end each piece near its pin
set walks {}
foreach item [lsort -integer -index 0 $pieces] target $targets {
    set piece [lindex $item 1]
    lassign [lrange $target 2 3] pin_x pin_y
    lassign [chains::center [lindex $piece 0]] first_x first_y
    lassign [chains::center [lindex $piece end]] last_x last_y
    if {abs($first_x - $pin_x) + abs($first_y - $pin_y) < abs($last_x - $pin_x) + abs($last_y - $pin_y)} {
        set piece [lreverse $piece]
    }
    lappend walks $piece
}

set register_flops [dict create]
foreach inst [dict get $flops cfg_clk] {
    dict set register_flops [$inst getName] 1
}
set register_walk [chains::tree_order [[$block findBTerm cfg_clk] getNet] $register_flops]
if {[llength $register_walk] != [dict size $register_flops]} {
    flow::fail "the clock tree reaches [llength $register_walk] of [dict size $register_flops] scan flops on cfg_clk"
}
set register_out [$block findBTerm "scan_out\[$scan_core_chains\]"]
lassign [chains::center $register_out] out_x out_y
lassign [chains::center [lindex $register_walk 0]] first_x first_y
lassign [chains::center [lindex $register_walk end]] last_x last_y
if {abs($first_x - $out_x) + abs($first_y - $out_y) < abs($last_x - $out_x) + abs($last_y - $out_y)} {
    set register_walk [lreverse $register_walk]
}
lappend walks $register_walk
lappend targets [list $scan_core_chains $register_out]
chains::connect $targets $walks $scan_keep_plain $reports/scan_chains.rpt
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
estimate_parasitics -placement

# Read the constraints again so that the port budgets count from the tree
flow::read_constraints [flow::env FLOW_SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

flow::step "check the macro clocks"
# SRAM pins should sit at the register mean, partition pins ahead of it by their own
# insertion delay less the lag, so that the partitions' flops land the lag behind the mean.
set clock_report [open $reports/cts_macros.rpt w]
puts $clock_report [format "%-28s %-6s %9s %9s %9s %9s" pin corner arrival internal offset designed]
set worst 0.0
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $partition_master} {
            set internal [dict get $insertion $corner]
            set designed [dict get $partition_lag $corner]
            set pin_name clk
        } elseif {$master eq $data_sram_master || $master eq $tag_sram_master} {
            set internal 0.0
            set designed 0.0
            set pin_name $sram_clock_pin
        } else {
            continue
        }
        set pin [get_pins [$inst getName]/$pin_name]
        set arrival [pin_latency $pin $corner]
        set offset [expr {$arrival + $internal - $mean}]
        puts $clock_report [format "%-28s %-6s %9.1f %9.1f %9.1f %9.1f" [get_full_name $pin] $corner $arrival $internal $offset $designed]
        if {abs($offset - $designed) > abs($worst)} {
            set worst [expr {$offset - $designed}]
        }
    }
}
close $clock_report
puts [format "clock: macro clocks stand up to %.1f ps from their designed place" $worst]
if {abs($worst) > $macro_clock_offset} {
    flow::fail "a macro clock stands [format %.1f $worst] ps from its designed place"
}

flow::step "repair setup"
# Hold is repaired once, on extracted wires after routing. Repaired here and after
# global routing, on estimated wires, it padded about 800 paths 30 ps and more beyond
# the margin (run T7).
repair_timing -setup -setup_margin $setup_margin
flow::buffer_bare_ports $port_buffer_cell $bare_ports

# Buffer the outputs that a partition pin drives alone
# The shared step takes such a port as driven, and the scan outputs then reach the
# partitions' pins with no buffer unless a repair happens to put one there (run T8).
set partition_outputs {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set driver [lindex [$net getITerms] 0]
    if {[[[$driver getInst] getMaster] getName] eq $partition_master} {
        lappend partition_outputs [$bterm getName]
    }
}
set index 0
foreach name $partition_outputs {
    insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports $name] \
        -buffer_name port_buffer_part_$index -net_name port_net_part_$index
    incr index
}
puts "check: [llength $partition_outputs] outputs driven by partition pins buffered: $partition_outputs"

flow::step "detailed placement"
detailed_placement
check_placement
estimate_parasitics -placement

flow::check_spares
flow::check_constrained
flow::check_macros $macro_orients
flow::check_supplies
flow::report_figures cts
flow::save cts
