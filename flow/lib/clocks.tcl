# Clock gates and register-file clocks

namespace eval clocks {}

proc clocks::center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clocks::output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Disconnect the named clock pins of every macro and return pin and net pairs
proc clocks::detach_macros {pin_names} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name $pin_names {
      set pin [$inst findITerm $pin_name]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
      }
      lappend pairs $pin [$pin getNet]
      $pin disconnect
    }
  }
  return $pairs
}

# Return the latency of a clock pin at one corner, midway between early and late
proc clocks::pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "([get_name [lindex [all_clocks] 0]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    flow::fail "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Return the buffers of the tree under a clock net, each with its distance to a point
# The walk follows buffers and inverters but stops at clock gates. Only buffers are
# returned, since a sibling of an inverter would clock a macro on the other edge.
proc clocks::tree_buffers {root x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [list $root]
  set buffers {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || !([string match BUF* $master] || [string match INV* $master])} {
        continue
      }
      set output [clocks::output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend nets [$output getNet]
      if {[string match BUF* $master]} {
        lassign [clocks::center $inst] buffer_x buffer_y
        lappend buffers [list $inst [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}]]
      }
    }
  }
  lsort -real -index 1 $buffers
}

# Hang each macro clock pin on a buffer of its own beside a buffer of the tree
# The new buffer shares the input net of a tree buffer whose output arrives up to
# window ahead of the target, because the macro pin's load makes the new buffer that
# much slower. Only buffers within reach are taken, since a long wire to the macro
# would load the upper levels of the tree. The nearest such buffers are tried with the new one at the pin and
# beside them, and the place that brings the pin nearest the target at the slow
# corner is kept. The pin is driven
# alone, since a 25 fF macro clock pin on a shared leaf made that leaf's registers
# late too.
proc clocks::hang_macros {pairs buffer_master tries window reach offset target report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set corner [lindex $flow::corners 0]
  set handle [open $report w]
  puts $handle [format "%-44s %-28s %9s %9s" pin "beside" distance offset]
  set arrivals [dict create]
  foreach {pin root} $pairs {
    lassign [clocks::center $pin] pin_x pin_y
    set candidates {}
    foreach item [clocks::tree_buffers $root $pin_x $pin_y] {
      set buffer [lindex $item 0]
      if {![dict exists $arrivals [$buffer getName]]} {
        dict set arrivals [$buffer getName] [clocks::pin_latency [get_pins [$buffer getName]/Y] $corner]
      }
      set early [expr {$target - [dict get $arrivals [$buffer getName]]}]
      if {$early >= 0 && $early <= $window && [lindex $item 1] <= $reach} {
        lappend candidates $item
      }
    }
    if {![llength $candidates]} {
      flow::fail "no tree buffer within $reach um and up to $window ps ahead of the target for [[$pin getInst] getName]"
    }

    # Build the buffer and its net to the pin
    set name "[[$pin getInst] getName]_[[$pin getMTerm] getName]"
    set buffer [odb::dbInst_create $block $master "${name}_clock_buffer"]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [clocks::output $buffer] connect $net
    $pin connect $net
    $buffer setPlacementStatus PLACED
    set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set input [$buffer findITerm A]

    # Try the nearest candidates
    set best {}
    foreach candidate [lrange $candidates 0 [expr {$tries - 1}]] {
      lassign $candidate driver distance
      set driver_input [[$driver findITerm A] getNet]
      foreach place [list [list [expr {round($pin_x + $offset * $dbu)}] $pin_y] [$driver getLocation]] {
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $driver_input
        $buffer setLocation {*}$place
        estimate_parasitics -placement
        set error [expr {[clocks::pin_latency $sta_pin $corner] - $target}]
        if {![llength $best] || abs($error) < abs([lindex $best 0])} {
          set best [list $error $driver $driver_input $place $distance]
        }
      }
    }
    lassign $best error driver driver_input place distance
    $input disconnect
    $input connect $driver_input
    $buffer setLocation {*}$place
    puts $handle [format "%-44s %-28s %9.1f %9.1f" [get_full_name $sta_pin] [$driver getName] $distance $error]
    puts [format "clock: %s beside %s (%.1f um away), %.1f ps from its target" \
      [get_full_name $sta_pin] [$driver getName] $distance $error]
  }
  close $handle
  estimate_parasitics -placement
}

# Cut a list of sinks, each {iterm x y}, into groups of at most limit by halving the wider side
proc clocks::halve {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [clocks::halve [lrange $sorted 0 [expr {$half - 1}]] $limit] [clocks::halve [lrange $sorted $half end] $limit]
}

proc clocks::place_at_middle {inst items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  $inst setLocation [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
  $inst setPlacementStatus PLACED
}

# Give every clock gate with more than limit sinks a copy for each further group of them
# A copy takes the gate's clock, enable and test pins, so its registers see the same
# gated clock. Each gate then drives one small group of flops directly, and the tree
# needs no leaf buffers below the gates. Gates named in keep stay whole.
proc clocks::split_gates {gate_pattern limit keep} {
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match $gate_pattern [$master getName]] || [$gate getName] in $keep || [flow::is_spare $gate]} {
      continue
    }
    set output [clocks::output $gate]
    set items {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend items [list $iterm {*}[clocks::center $iterm]]
      }
    }
    if {[llength $items] <= $limit} {
      continue
    }
    set groups [clocks::halve $items $limit]
    clocks::place_at_middle $gate [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name "[$gate getName]_copy_$index"
      set copy [odb::dbInst_create $block $master $name]
      foreach iterm [$gate getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "${name}_clock"]
      $net setSigType CLOCK
      [clocks::output $copy] connect $net
      foreach item $group {
        set sink [lindex $item 0]
        $sink disconnect
        $sink connect $net
      }
      clocks::place_at_middle $copy $group
      incr copies
    }
    incr gates
  }
  puts "clock: $gates clock gates split into $copies further copies of at most $limit sinks"
}

# Give every clock gate but the kept ones the cell that the tree builder sizes from
proc clocks::start_gates {gate_pattern keep master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow::fail "no cell $master_name"
  }
  set count 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {[string match $gate_pattern [[$gate getMaster] getName]] && [$gate getName] ni $keep && ![flow::is_spare $gate]} {
      $gate swapMaster $master
      incr count
    }
  }
  puts "clock: $count clock gates start the tree as $master_name"
}

# Return the cells from a root gate's enable pin back to its enable flop
# The flop's output reaches the pin through inverters or buffers only.
proc clocks::enable_chain {gate} {
  set chain {}
  set iterm [$gate findITerm ENA]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    lappend chain $driver
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $chain
    }
    set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $inputs] != 1} {
      return {}
    }
    set iterm [lindex $inputs 0]
  }
}

# Move each root gate's enable flop, and the cells between it and the gate, onto the gate
proc clocks::pull_enable_flops {gate_pattern} {
  set moved 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match $gate_pattern [$gate getName]]} {
      continue
    }
    set chain [clocks::enable_chain $gate]
    if {![llength $chain]} {
      flow::fail "no enable flop found behind [$gate getName]"
    }
    lassign [$gate getLocation] x y
    foreach inst $chain {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "clock: $moved enable flops and cells moved onto their root gates"
}

# Follow a clock net up through the tree's buffers, and name the net or cell where it starts
proc clocks::tree_root {net} {
  while {1} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set name [$driver getName]
    if {![string match clkbuf_* $name] && ![string match clkinv_* $name]} {
      return $name
    }
    set input NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set input $term
      }
    }
    set net [$input getNet]
  }
}

# Hang each root gate's enable flop on the nearest leaf buffer of its own clock
# Pulled onto its gate, the flop can stand up to 90 um from the leaf that the tree gave
# it, and that wire slows the clock edge at the flop and at the leaf's other sinks.
proc clocks::rehang_enable_flops {gate_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      set output [clocks::output $inst]
      lappend leaves [list $inst [$output getNet] [clocks::tree_root [$output getNet]]]
    }
  }
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match $gate_pattern [$gate getName]]} {
      continue
    }
    set flop [lindex [clocks::enable_chain $gate] end]
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    set root [clocks::tree_root $net]
    lassign [clocks::center $flop] flop_x flop_y
    set best_net $net
    set best_length ""
    foreach leaf $leaves {
      lassign $leaf inst leaf_net leaf_root
      if {$leaf_root ne $root} {
        continue
      }
      lassign [clocks::center $inst] x y
      set length [expr {(abs($x - $flop_x) + abs($y - $flop_y)) / double($dbu)}]
      if {$best_length eq "" || $length < $best_length} {
        set best_length $length
        set best_net $leaf_net
      }
    }
    if {$best_net ne $net} {
      $clock_pin disconnect
      $clock_pin connect $best_net
      puts [format "clock: [$flop getName] hung on [$best_net getName], %.1f um away" $best_length]
      incr moved
    }
  }
  puts "clock: $moved enable flops hung on a nearer leaf"
}

# Write the distance from each root gate to its enable flop, and return the largest
proc clocks::report_enable_flops {gate_pattern report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set handle [open $report w]
  puts $handle [format "%-45s %-40s %6s %9s" gate flop cells distance_um]
  set largest 0.0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match $gate_pattern [$gate getName]]} {
      continue
    }
    set chain [clocks::enable_chain $gate]
    if {![llength $chain]} {
      close $handle
      flow::fail "no enable flop found behind [$gate getName]"
    }
    set flop [lindex $chain end]
    lassign [clocks::center $gate] gate_x gate_y
    lassign [clocks::center $flop] flop_x flop_y
    set distance [expr {(abs($gate_x - $flop_x) + abs($gate_y - $flop_y)) / double($dbu)}]
    set largest [expr {max($largest, $distance)}]
    puts $handle [format "%-45s %-40s %6d %9.1f" [$gate getName] [$flop getName] [llength $chain] $distance]
  }
  close $handle
  return $largest
}
