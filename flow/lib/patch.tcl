# Metal-only patches on spare cells

namespace eval patch {
  variable used {}
  variable connects {}
}

# Read a patch list: use and connect lines, # starts a comment
proc patch::read {path} {
  variable used
  variable connects
  set handle [open $path]
  set number 0
  foreach line [split [::read $handle] \n] {
    incr number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      use {
        if {[llength $words] < 3} {
          flow::fail "$path:$number: a used spare needs a role"
        }
        dict set used [lindex $words 1] [lrange $words 2 end]
      }
      connect {
        if {[llength $words] != 3} {
          flow::fail "$path:$number: connect takes a pin and a net"
        }
        lappend connects [lrange $words 1 2]
      }
      default {
        flow::fail "$path:$number: unknown edit [lindex $words 0]"
      }
    }
  }
  close $handle
  puts "patch: [dict size $used] spares in use, [llength $connects] connections in $path"
}

# Split INSTANCE/PIN at its last slash, since instance names may hold escaped ones
proc patch::find_pin {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    flow::fail "patch: no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    flow::fail "patch: no pin $name"
  }
  return $iterm
}

# Note every cell's master, place, orientation and status
proc patch::cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# Fail on any cell added, removed or changed since the snapshot
proc patch::check_cells {before} {
  set after [patch::cells]
  set faults {}
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name was removed"
    } elseif {[dict get $after $name] ne $state} {
      lappend faults "$name changed from $state to [dict get $after $name]"
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name was added"
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "patch: $fault"
  }
  if {[llength $faults]} {
    flow::fail "the patch changed [llength $faults] cells"
  }
  puts "patch: [dict size $after] cells, none added, removed, moved or resized"
}

# Apply the connections, and return every net whose pins changed
proc patch::apply {} {
  variable used
  variable connects
  set block [ord::get_db_block]
  set touched {}
  foreach connect $connects {
    lassign $connect pin_name net_name
    set iterm [patch::find_pin $pin_name]
    set inst_name [[$iterm getInst] getName]
    if {[flow::is_spare [$iterm getInst]] && ![dict exists $used $inst_name]} {
      flow::fail "patch: $inst_name is connected but not named as used"
    }
    # Lift dont_touch for the edit alone, since the spares and their tie nets carry it
    set inst [$iterm getInst]
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      set held_net [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held_net
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      puts "patch: new net $net_name"
    }
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held_net
    $inst setDoNotTouch $held_inst
    dict set touched $net_name $net
    puts "patch: $pin_name from [expr {$old eq "NULL" ? "none" : [$old getName]}] to $net_name"
  }
  return [dict values $touched]
}

# Take the wires off the changed nets, so that only they are routed anew
proc patch::unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "patch: [llength $nets] nets to route"
}

# Check the spares: the used ones as the list connects them, the rest as planned
proc patch::check_spares {} {
  variable used
  variable connects
  set block [ord::get_db_block]
  set wanted {}
  foreach connect $connects {
    dict set wanted [lindex $connect 0] [lindex $connect 1]
  }
  set faults {}
  set free 0
  set groups [spares::planned $::spare_lattice $::spare_anchors]
  for {set index 0} {$index < $groups} {incr index} {
    set group [format g%02d $index]
    foreach cell $spares::mix {
      lassign $cell type master_name tie
      set name spare_${group}_$type
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "$name is missing"
        continue
      }
      if {[[$inst getMaster] getName] ne $master_name} {
        lappend faults "$name is [[$inst getMaster] getName]"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is [$inst getPlacementStatus]"
      }
      set in_use [dict exists $used $name]
      if {!$in_use} {
        incr free
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
          continue
        }
        if {$in_use && [dict exists $wanted $name/$pin]} {
          if {$net_name ne [dict get $wanted $name/$pin]} {
            lappend faults "$name/$pin is on $net_name, not [dict get $wanted $name/$pin]"
          }
        } elseif {[$iterm isOutputSignal]} {
          if {$type eq "tie_lo" || $type eq "tie_hi"} {
            if {$net_name ne "spare_${group}_[string range $type 4 end]"} {
              lappend faults "$name does not drive its tie net"
            }
          } elseif {$net_name ne ""} {
            lappend faults "$name/$pin drives $net_name"
          }
        } elseif {$tie eq "clock" && $pin eq "CLK"} {
          if {$net_name eq "" || [string match spare_* $net_name]} {
            lappend faults "$name/CLK is on no clock"
          }
        } else {
          set level [expr {$tie eq "hi" ? "hi" : "lo"}]
          if {$net_name ne "spare_${group}_$level"} {
            lappend faults "$name/$pin is not on spare_${group}_$level"
          }
        }
      }
    }
  }
  dict for {name role} $used {
    if {[$block findInst $name] eq "NULL" || ![flow::is_spare [$block findInst $name]]} {
      lappend faults "$name is named as used but is no spare"
    }
  }
  foreach fault $faults {
    puts "spares: $fault"
  }
  if {[llength $faults]} {
    flow::fail "[llength $faults] faults in the spare groups"
  }
  puts "spares: [dict size $used] in use as the patch lists, $free free as planned"
}

# Report the worst paths through each net of the patch, at both corners
proc patch::report_paths {path nets} {
  set handle [open $path w]
  puts $handle [format "%-24s %-6s %10s %10s" net corner setup_ps hold_ps]
  foreach net_name $nets {
    set pins [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    foreach corner {slow fast} {
      set setup [patch::slack $pins max $corner]
      set hold [patch::slack $pins min $corner]
      puts $handle [format "%-24s %-6s %10s %10s" $net_name $corner $setup $hold]
      puts "figure patch $net_name $corner setup $setup hold $hold"
    }
  }
  close $handle
}

proc patch::slack {pins min_max corner} {
  set worst ""
  foreach pin $pins {
    set path [find_timing_paths -through $pin -path_delay $min_max -corner $corner]
    if {[llength $path] == 0} {
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return unconstrained
  }
  return [format %.1f $worst]
}
