# bingata_cdec ECO on the routed top

source [file join [file dirname [info script]] setup.tcl]
set build [flow::env FLOW_BUILD]
set ::clock_tree_built 1
flow::open_stage eco $build/routed.odb
pnr::skip_noise_cures
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/routed_$corner.spef
}
flow::report_slack "before the ECO"

# Read the fix list, one fix a line, with the partition's words:
#   hold                  repair hold at both corners, at the ends that miss the margin
#   setup                 repair setup at both corners
#   size CELL MASTER      give one instance another master
#   buffer CELL PIN...    put a CELL in front of the named load pins
#   buffer_far CELL UM PATTERN
#                         put a CELL in front of the clock pin of each register named
#                         by PATTERN that stands more than UM from its clock driver
set list_path [flow::env FLOW_ECO_LIST]
set handle [open $list_path]
set fixes {}
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} {
        lappend fixes $line
    }
}
close $handle
puts "eco: [llength $fixes] fixes in $list_path"

# Note each cell's master and place, so that only new and changed cells move
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

flow::step "apply the fixes"
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental
set count 0
foreach fix $fixes {
    set words [split $fix]
    switch -- [lindex $words 0] {
        hold {
            # Pad only the ends that miss the margin, so that the paths that the route
            # stage already padded stay as they are
            pnr::repair_hold $hold_margin
        }
        setup {
            repair_timing -setup -setup_margin $route_setup_margin
        }
        size {
            lassign $words - name master_name
            set inst [$block findInst $name]
            set master [[ord::get_db] findMaster $master_name]
            if {$inst eq "NULL" || $master eq "NULL"} {
                flow::fail "can't size $name to $master_name"
            }
            $inst swapMaster $master
        }
        buffer {
            # Stand the buffer at its first load, so that a long wire before it drives its
            # input pin alone
            set loads [get_pins [lrange $words 2 end]]
            set location [[$block findInst [get_full_name [get_cells -of_objects [lindex $loads 0]]]] getLocation]
            insert_buffer -buffer_cell [lindex $words 1] -load_pins $loads \
                -location [lmap value $location {expr {double($value) / [$block getDbUnitsPerMicron]}}] \
                -buffer_name eco_buffer_$count -net_name eco_net_$count
        }
        buffer_far {
            # Measure from the clock driver's origin to the register's, along x and y
            lassign $words - master_name distance pattern
            set dbu [$block getDbUnitsPerMicron]
            set far 0
            foreach inst [$block getInsts] {
                if {![string match $pattern [$inst getName]]} {
                    continue
                }
                set net [[$inst findITerm CLK] getNet]
                set driver NULL
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} {
                        set driver [$term getInst]
                    }
                }
                if {$driver eq "NULL"} {
                    flow::fail "no clock driver for [$inst getName]"
                }
                lassign [$inst getLocation] x y
                lassign [$driver getLocation] driver_x driver_y
                set length [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
                if {$length <= $distance} {
                    continue
                }
                set loads [get_pins [$inst getName]/CLK]
                if {[llength $loads] != 1} {
                    flow::fail "can't find the clock pin of [$inst getName]"
                }
                insert_buffer -buffer_cell $master_name -load_pins $loads \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name eco_buffer_${count}_$far -net_name eco_net_${count}_$far
                puts [format "eco: buffered [$inst getName], %.1f um from [$driver getName]" $length]
                incr far
            }
        }
        default {
            flow::fail "unknown fix: $fix"
        }
    }
    incr count
    puts "eco: applied $fix"
}

flow::step "place the changed cells"
# Lock the cells that the fixes left alone, since only new and resized cells may move
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
puts "eco: [llength $changed] cells new or changed"

# Take the wires off every net of a changed cell, so that they are routed anew
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental

flow::step "route the changes"
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
filler_placement $filler_masters
global_connect
check_placement
flow::check_supplies

set violations [pnr::route_violations $build/reports/eco_drc_final.rpt]
set opens [pnr::wiring_faults]

# Leave out the loops that the route stage listed and kept
set kept {}
if {[file exists $build/reports/route_loops.rpt]} {
    set handle [open $build/reports/route_loops.rpt]
    set kept [split [string trim [read $handle]] "\n"]
    close $handle
}
foreach fault [pnr::wiring_fault_list] {
    if {[lindex $fault 0] eq "Loop" && [lindex $fault 1] in $kept} {
        puts "eco: loop on [lindex $fault 1] kept, as the route stage listed it"
        incr opens -1
    }
}
puts "eco: $violations router violations, $opens wiring faults"
if {$violations || $opens} {
    flow::save eco_failed 1
    flow::fail "the ECO left $violations violations and $opens wiring faults"
}
flow::save eco 1
file delete $build/eco_failed.odb $build/eco_failed.def

flow::check_spares

flow::step "time the changed top"
flow::extract
flow::report_slack "after the ECO"
flow::check_constrained
flow::report_figures eco
