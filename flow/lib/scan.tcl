# Scan insertion on the database

namespace eval scan {}

# Swap plain flops for their scan twins, in place and under the same name
# The twin has two more pins, so the master can't simply be swapped: the flop
# is rebuilt with its old connections, SE joins the scan enable and SI stays
# open until the chains are stitched.
proc scan::swap {flop_pattern twin_map exclude_pattern scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set excluded {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match $flop_pattern $master_name]} {
      continue
    }
    set name [$inst getName]
    if {[string match $exclude_pattern $name]} {
      lappend excluded $name
      continue
    }
    lassign $twin_map expression replacement
    set twin [$db findMaster [regsub $expression $master_name $replacement]]
    if {$twin eq "NULL"} {
      flow::fail "no scan twin for $master_name"
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $excluded] kept plain"
  foreach name $excluded {
    puts "scan: kept plain $name"
  }
  return $swapped
}

# Tie the test pin of every clock gate to test mode
# Inferred gates come with SE tied low, which would leave their registers
# without a clock in shift mode.
proc scan::open_clock_gates {gate_pattern test_pin test_mode} {
  set block [ord::get_db_block]
  set mode_net [[$block findBTerm $test_mode] getNet]
  set retied 0
  foreach inst [$block getInsts] {
    if {![string match $gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm $test_pin]
    set net [$iterm getNet]
    if {$net eq $mode_net} {
      continue
    }
    $iterm disconnect
    [$inst findITerm $test_pin] connect $mode_net
    if {$net ne "NULL"} {
      scan::drop_if_unread $net
    }
    incr retied
  }
  puts "scan: $retied clock gates tied to $test_mode"
}

# Remove a net that nothing reads, with the tie cell or buffer that drove it
proc scan::drop_if_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        scan::drop_if_unread $input
      }
    }
  }
}

# Order the scan flops by location into balanced chains
# The core is cut into horizontal slices of equal flop count, one a chain, and
# each slice is walked in bands that turn at the east and west ends, so every
# chain starts and ends near the west edge where its ports are.
proc scan::order {flop_pattern chains bands_per_chain} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $flop_pattern [[$inst getMaster] getName]] && ![flow::is_spare $inst]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set slice [lrange $flops $first $last]
    set count [llength $slice]
    set walk {}
    for {set band 0} {$band < $bands_per_chain} {incr band} {
      set members [lrange $slice [expr {$band * $count / $bands_per_chain}] \
        [expr {($band + 1) * $count / $bands_per_chain - 1}]]
      set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
      lappend walk {*}[lmap item [lsort -integer $direction -index 1 $members] {lindex $item 0}]
    }
    lappend order $walk
  }
  return $order
}

# Join each chain from its scan_in port through SI and QN to its scan_out port
proc scan::stitch {order scan_in scan_out exclude_pattern} {
  set block [ord::get_db_block]
  set chain 0
  foreach walk $order {
    set input [$block findBTerm "$scan_in\[$chain\]"]
    set output [$block findBTerm "$scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      flow::fail "no port for scan chain $chain"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $input connect $net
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
    set tail [lindex $walk end]
    if {[string match $exclude_pattern [$tail getName]]} {
      flow::fail "chain $chain ends on [$tail getName]"
    }
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL"} {
      scan::drop_if_unread $old
    }
    puts "scan: chain $chain has [llength $walk] flops, from [[lindex $walk 0] getName] to [$tail getName]"
    incr chain
  }
}

# Build the scan enable's buffer tree by location
# Left to design-rule repair, the enable got a buffer for every 22 to 27 loads
# (run S8: 224 buffers in the partition, 820 at the top), since the repair
# buffers each net for slew alone and the enable has no timing that asks for
# more. Here the loads are split in halves across the longer side until each
# group has at most the level's fanout within the level's span, and each group
# gets one buffer at its centre. The buffers' inputs are then grouped the same
# way, level by level, until the port drives at most root_fanout pins.
# levels is a list of {master fanout span_um}; the last entry serves every
# further level. Returns the number of buffers added.
proc scan::enable_tree {port levels root_fanout name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  set added 0
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        flow::fail "scan enable load [[$iterm getInst] getName] has no location"
      }
      lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[llength $loads] <= $root_fanout} {
      break
    }
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] master fanout span
    set groups [scan::split_loads $loads $fanout $span]
    if {[llength $groups] >= [llength $loads]} {
      flow::fail "scan enable level $level groups no loads together"
    }
    foreach group $groups {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load iterm x y
        lappend pins [sta::db_to_sta_pin $iterm]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name ${name}_l${level} -net_name ${name}_l${level}
      incr added
    }
    puts "scan: enable tree level $level: [llength $loads] loads in [llength $groups] groups of $master"
    incr level
  }
  puts "scan: enable tree of $added buffers in $level levels, [llength $loads] pins at the port"
  return $added
}

# Split {iterm x y} loads into groups of at most fanout loads whose bounding
# box has a half perimeter of at most span microns, cutting across the longer
# side each time
proc scan::split_loads {loads fanout span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $fanout && $width + $height <= $span)} {
    return [list $loads]
  }
  # Cut at a share that leaves whole groups of nearly equal size on each side
  set count [llength $loads]
  set groups [expr {max(2, ($count + $fanout - 1) / $fanout)}]
  set cut [expr {max(1, round(double($count) * ($groups / 2) / $groups))}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  return [concat [scan::split_loads [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
    [scan::split_loads [lrange $sorted $cut end] $fanout $span]]
}
