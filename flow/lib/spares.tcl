# Spare-cell groups

namespace eval spares {
  # Type, cell and the tie on its inputs
  # NAND-like inputs sit low and NOR-like ones high, where the off transistors stand in
  # series and leak least.
  variable mix {
    {tie_lo TIELOx1_ASAP7_75t_R -}
    {tie_hi TIEHIx1_ASAP7_75t_R -}
    {inv_0 INVx1_ASAP7_75t_R lo}
    {inv_1 INVx1_ASAP7_75t_R lo}
    {nand2_0 NAND2xp5_ASAP7_75t_R lo}
    {nand2_1 NAND2xp5_ASAP7_75t_R lo}
    {nor2_0 NOR2xp33_ASAP7_75t_R hi}
    {nor2_1 NOR2xp33_ASAP7_75t_R hi}
    {aoi21 AOI21xp5_ASAP7_75t_R hi}
    {oai21 OAI21xp5_ASAP7_75t_R lo}
    {xnor2 XNOR2xp5_ASAP7_75t_R lo}
    {buf_x2 BUFx2_ASAP7_75t_R lo}
    {buf_x4 BUFx4f_ASAP7_75t_R lo}
    {flop SDFHx1_ASAP7_75t_R clock}
    {clock_gate ICGx2_ASAP7_75t_SL lo}
  }
}

# Count the groups of a plan
proc spares::planned {lattice anchors} {
  set count [expr {[llength $anchors] / 3}]
  foreach entry $lattice {
    incr count [expr {[lindex $entry 1] * [lindex $entry 2]}]
  }
  return $count
}

# Return anchor points on a lattice over each named box
# Each entry of the plan is {region columns rows}; a box is {x0 y0 x1 y1} in um.
proc spares::lattice {plan boxes} {
  set anchors {}
  foreach entry $plan {
    lassign $entry region columns rows
    if {![dict exists $boxes $region]} {
      flow::fail "no box for spare region $region"
    }
    lassign [dict get $boxes $region] x0 y0 x1 y1
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend anchors "${region}_${column}_$row" \
          [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
          [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
      }
    }
  }
  return $anchors
}

# Return the free spans of a row, as DBU intervals
proc spares::free_spans {row taken} {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach item $taken {
    lassign $item x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span left right
      if {$x1 <= $left || $x0 >= $right} {
        lappend next $span
        continue
      }
      if {$x0 > $left} {
        lappend next [list $left $x0]
      }
      if {$x1 < $right} {
        lappend next [list $x1 $right]
      }
    }
    set spans $next
  }
  return $spans
}

# Find the row and site nearest an anchor where a run of the given width fits
proc spares::find_slot {x y width taken} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]]
  }
  set best {}
  foreach item [lsort -real -index 1 $rows] {
    lassign $item row dy
    if {[llength $best] && $dy >= [lindex $best 0]} {
      break
    }
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin [$box xMin]
    foreach span [spares::free_spans $row $taken] {
      lassign $span left right
      set left [expr {$origin + int(ceil(double($left - $origin) / $site_width)) * $site_width}]
      set right [expr {$origin + int(floor(double($right - $origin) / $site_width)) * $site_width}]
      if {$right - $left < $width} {
        continue
      }
      set start [expr {$origin + round(($x - $width / 2.0 - $origin) / $site_width) * $site_width}]
      set start [expr {max($left, min($right - $width, $start))}]
      set cost [expr {abs($start + $width / 2.0 - $x) + $dy}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row $start]
      }
    }
  }
  if {![llength $best]} {
    flow::fail "no row has room for a spare group near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  return [lrange $best 1 2]
}

# Create the groups, each in one row at its anchor, fixed, with its inputs on its own ties
# Each cell of the mix is {type master tie}: tie is lo or hi for every input, or clock,
# which puts CLK on the given clock net and the other inputs on lo.
proc spares::insert {anchors clock_net report} {
  variable mix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set masters {}
  set width 0
  foreach cell $mix {
    lassign $cell type master_name tie
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      flow::fail "no spare cell $master_name"
    }
    dict set masters $type $master
    incr width [$master getWidth]
  }

  # Everything placed so far is an obstacle
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set handle [open $report w]
  puts $handle [format "%-6s %-22s %9s %9s %9s %9s %7s %7s" group region anchor_x anchor_y x y width height]
  set index 0
  foreach {region anchor_x anchor_y} $anchors {
    set group [format g%02d $index]
    lassign [spares::find_slot [expr {round($anchor_x * $dbu)}] [expr {round($anchor_y * $dbu)}] $width $taken] row x
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]

    set nets [dict create]
    foreach level {lo hi} {
      dict set nets $level [odb::dbNet_create $block spare_${group}_$level]
    }
    foreach cell $mix {
      lassign $cell type master_name tie
      set master [dict get $masters $type]
      set inst [odb::dbInst_create $block $master spare_${group}_$type]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$type eq "tie_lo" || $type eq "tie_hi"} {
            $iterm connect [dict get $nets [string range $type 4 end]]
          }
          continue
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$tie eq "clock" && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$tie eq "clock"} {
          $iterm connect [dict get $nets lo]
        } else {
          $iterm connect [dict get $nets $tie]
        }
      }
      # The tree builder stops on a flop that may not be touched, so the flop is held
      # once its tree is built
      if {$tie ne "clock"} {
        $inst setDoNotTouch 1
      }
      incr x [$master getWidth]
    }
    dict for {level net} $nets {
      $net setDoNotTouch 1
    }
    set left [expr {$x - $width}]
    lappend taken [list $left $y $x [[$row getBBox] yMax]]
    puts $handle [format "%-6s %-22s %9.3f %9.3f %9.3f %9.3f %7.3f %7.3f" $group $region $anchor_x $anchor_y \
      [expr {double($left) / $dbu}] [expr {double($y) / $dbu}] [expr {double($width) / $dbu}] \
      [expr {double([[$row getBBox] yMax] - $y) / $dbu}]]
    incr index
  }
  close $handle
  puts [format "spares: %d groups of %d cells, %.3f um wide, placed and fixed" $index [llength $mix] \
    [expr {double($width) / $dbu}]]
}

# Take the spare flops off the clock while the tree is built
proc spares::detach_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[flow::is_spare $inst] && [flow::is_flop [$inst getMaster]]} {
      [$inst findITerm CLK] disconnect
      incr count
    }
  }
  puts "spares: $count spare flops set aside from the tree"
}

# Hang each spare flop on the leaf net of its nearest register
# Added after the tree, a spare flop moves no branch of it, and sits behind the same
# gate as its neighbours.
proc spares::hang_flops {} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[flow::is_spare $inst] || ![flow::is_flop [$inst getMaster]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    lappend registers [list [$clock getNet] {*}[$inst getLocation]]
  }
  if {![llength $registers]} {
    flow::fail "no clocked register to hang the spare flops beside"
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![flow::is_spare $inst] || ![flow::is_flop [$inst getMaster]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best {}
    foreach item $registers {
      lassign $item net register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [lindex $best 1]
    incr count
  }
  puts "spares: $count spare flops hung on the leaf nets of their nearest registers"
}

# Hold the spare flops too, once the tree is built
proc spares::hold_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[flow::is_spare $inst]} {
      $inst setDoNotTouch 1
    }
  }
}

# Stop if a spare was moved, resized, removed or rewired
proc spares::check {groups} {
  variable mix
  set block [ord::get_db_block]
  set faults {}
  set found 0
  for {set index 0} {$index < $groups} {incr index} {
    set group [format g%02d $index]
    foreach cell $mix {
      lassign $cell type master_name tie
      set inst [$block findInst spare_${group}_$type]
      if {$inst eq "NULL"} {
        lappend faults "spare_${group}_$type is missing"
        continue
      }
      incr found
      if {[[$inst getMaster] getName] ne $master_name} {
        lappend faults "spare_${group}_$type is [[$inst getMaster] getName]"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "spare_${group}_$type is [$inst getPlacementStatus]"
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$type eq "tie_lo" || $type eq "tie_hi"} {
            set wanted spare_${group}_[string range $type 4 end]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
              lappend faults "spare_${group}_$type does not drive $wanted"
            }
          } elseif {$net ne "NULL"} {
            lappend faults "spare_${group}_$type/$pin drives [$net getName]"
          }
          continue
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$tie eq "clock" && $pin eq "CLK"} {
          if {$net eq "NULL" || [string match spare_* [$net getName]]} {
            lappend faults "spare_${group}_$type/CLK is on no clock"
          }
          continue
        }
        set level [expr {$tie eq "hi" ? "hi" : "lo"}]
        if {$net eq "NULL" || [$net getName] ne "spare_${group}_$level"} {
          lappend faults "spare_${group}_$type/$pin is not on spare_${group}_$level"
        }
      }
    }
  }
  set extra 0
  foreach inst [$block getInsts] {
    if {[flow::is_spare $inst]} {
      incr extra
    }
  }
  if {$extra != $found} {
    lappend faults "[expr {$extra - $found}] spare cells beyond the plan"
  }
  foreach fault $faults {
    puts "spares: $fault"
  }
  if {[llength $faults]} {
    flow::fail "[llength $faults] faults in the spare groups"
  }
  puts "spares: $found cells in $groups groups as planned"
}

# Check the level's groups against its plan
proc flow::check_spares {} {
  spares::check [spares::planned $::spare_lattice $::spare_anchors]
}
