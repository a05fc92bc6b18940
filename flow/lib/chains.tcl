# Scan chains along a placed design

namespace eval chains {}

proc chains::center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# Order the sinks of a clock tree depth first, nearest first at every branch
# Flops that follow one another then share their clock path down to the last
# branch, so a shift path between them sees no skew beyond that of one leaf net.
proc chains::tree_order {net wanted} {
  set ::chains::here [chains::center [lindex [$net getITerms] 0]]
  set ::chains::walk {}
  chains::visit $net $wanted 0
  return $::chains::walk
}

proc chains::visit {net wanted depth} {
  if {$depth > 64} {
    flow::fail "clock tree under [$net getName] is deeper than 64 levels"
  }
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $wanted [$inst getName]]} {
      lappend items [list flop $inst {*}[chains::center $inst]]
    } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master] || [string match CKINV* $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend items [list net [$output getNet] {*}[chains::center $inst]]
        }
      }
    }
  }
  while {[llength $items]} {
    lassign $::chains::here x y
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object item_x item_y
    set items [lreplace $items $best $best]
    set ::chains::here [list $item_x $item_y]
    if {$kind eq "flop"} {
      lappend ::chains::walk $object
    } else {
      chains::visit $object $wanted [expr {$depth + 1}]
    }
  }
}

# Remove buffers whose output no longer reaches anything
# Names are gathered first, since dropping one net can remove the buffer chain behind it.
proc chains::drop_unread_buffers {} {
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [chains::unread_buffer_net $net]} {
      lappend names [$net getName]
    }
  }
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [chains::unread_buffer_net $net]} {
      scan::drop_if_unread $net
      incr count
    }
  }
  return $count
}

proc chains::unread_buffer_net {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  return $buffered
}
