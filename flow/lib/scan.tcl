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
    if {[string match $flop_pattern [[$inst getMaster] getName]]} {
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
