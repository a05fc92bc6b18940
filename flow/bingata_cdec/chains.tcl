# bingata_cdec scan chains

source [file join [file dirname [info script]] .. lib chains.tcl]

# Swap plain flops for scan twins, keeping the flops that match any of the given names
# The flops that stay plain are renamed out of the flop pattern for the length of the
# shared swap and back again after it.
proc chains::swap {flop_pattern twin_map keep_patterns scan_enable} {
    set block [ord::get_db_block]
    set kept {}
    foreach inst [$block getInsts] {
        if {![string match $flop_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        foreach pattern $keep_patterns {
            if {[string match $pattern $name]} {
                lappend kept $inst $name
                if {![$inst rename "plain/$name"]} {
                    flow::fail "can't set $name aside from the swap"
                }
                break
            }
        }
    }
    scan::swap $flop_pattern $twin_map "plain/*" $scan_enable
    foreach {inst name} $kept {
        $inst rename $name
    }
    puts "scan: [expr {[llength $kept] / 2}] flops kept plain by name"
}

# Return the port whose clock reaches a flop, through clock gates, buffers and inverters
proc chains::clock_port {inst} {
    set ::chains::stopped ""
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            set ::chains::stopped "[$driver getName] ($master)"
            return ""
        }
    }
    set ::chains::stopped "[$net getName]"
    return ""
}

# Cut flops into slices of equal count by height and walk each in bands
# Each slice is walked in bands that turn at the east and west ends, and the last band
# runs toward the slice's end point, so the segment finishes near what it feeds.
proc chains::order {flops slices bands end_points} {
    set located {}
    foreach inst $flops {
        lappend located [list $inst {*}[chains::center $inst]]
    }
    set located [lsort -integer -index 2 $located]
    set total [llength $located]
    set walks {}
    for {set slice 0} {$slice < $slices} {incr slice} {
        set members [lrange $located [expr {$slice * $total / $slices}] [expr {($slice + 1) * $total / $slices - 1}]]
        set count [llength $members]
        set xs [lmap item $members {lindex $item 1}]
        set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set east_last [expr {[lindex $end_points $slice 0] > $middle}]
        set walk {}
        for {set band 0} {$band < $bands} {incr band} {
            set part [lrange $members [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
            set east [expr {(($bands - 1 - $band) % 2 == 0) == $east_last}]
            set direction [expr {$east ? "-increasing" : "-decreasing"}]
            lappend walk {*}[lmap item [lsort -integer $direction -index 1 $part] {lindex $item 0}]
        }
        lappend walks $walk
    }
    return $walks
}

# Return the scan flops by the clock port that reaches them
proc chains::scan_flops {cell_pattern} {
    set flops [dict create clk {} cfg_clk {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $cell_pattern [[$inst getMaster] getName]] || [flow::is_spare $inst]} {
            continue
        }
        set port [chains::clock_port $inst]
        if {![dict exists $flops $port]} {
            flow::fail "scan flop [$inst getName] is on no scanned clock, its clock path stops at $::chains::stopped"
        }
        dict lappend flops $port $inst
    }
    return $flops
}

# Return the partition pin of each core chain, lowest first
# Chain 4p+c runs from scan_in[4p+c] through its top segment into u_part<p>/scan_in[c],
# and the partition's own scan_out already drives scan_out[4p+c].
proc chains::partition_targets {chains} {
    set block [ord::get_db_block]
    set targets {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set partition [$block findInst "u_part[expr {$chain / 4}]"]
        if {$partition eq "NULL"} {
            flow::fail "no partition for scan chain $chain"
        }
        set pin [$partition findITerm "scan_in\[[expr {$chain % 4}]\]"]
        lappend targets [list $chain $pin {*}[chains::center $pin]]
    }
    lsort -integer -index 3 $targets
}

# Stitch every walk to its target and write the chain report
proc chains::connect {targets walks keep_plain report} {
    set block [ord::get_db_block]
    set lines {}
    foreach target $targets walk $walks {
        lassign $target chain pin
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set tail [chains::last_name $walk]
        foreach pattern $keep_plain {
            if {[string match $pattern $tail]} {
                flow::fail "chain $chain ends its top segment on $tail"
            }
        }
        chains::stitch $scan_in $walk $pin
        if {[string match *dbITerm* $pin]} {
            set clock clk
            set through "[[$pin getInst] getName]/scan_in\[[expr {$chain % 4}]\]"
        } else {
            set clock cfg_clk
            set through -
        }
        set line [format "%-5d %-7s %5d %-20s %-14s %s %s" $chain $clock [llength $walk] $through \
            "scan_out\[$chain\]" [chains::first_name $walk] $tail]
        lappend lines [list $chain $line]
        puts "scan: $line"
    }
    set handle [open $report w]
    puts $handle [format "%-5s %-7s %5s %-20s %-14s %s" chain clock flops through scan_out "first and last top flop"]
    foreach item [lsort -integer -index 0 $lines] {
        puts $handle [lindex $item 1]
    }
    close $handle
}

