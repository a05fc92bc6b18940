# bingata_cdec scan chains

namespace eval chains {}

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
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc chains::center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# Join a port through a walk of scan flops to a partition pin or an output port
proc chains::stitch {scan_in walk target} {
    set block [ord::get_db_block]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$scan_in getName]_chain"]
        $scan_in connect $net
    }
    if {[string match *dbITerm* $target]} {
        $target disconnect
    }
    foreach inst $walk {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_qn"]
            $qn connect $net
        }
    }
    if {[string match *dbITerm* $target]} {
        $target connect $net
        return
    }
    set old [$target getNet]
    $target disconnect
    $target connect $net
    if {$old ne "NULL"} {
        scan::drop_if_unread $old
    }
}

proc chains::first_name {walk} {
    expr {[llength $walk] ? [[lindex $walk 0] getName] : "-"}
}

proc chains::last_name {walk} {
    expr {[llength $walk] ? [[lindex $walk end] getName] : "-"}
}
