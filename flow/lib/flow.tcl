# Shared flow procedures

namespace eval flow {
  variable stage ""
}

# Return an environment setting, or the default when one is given
proc flow::env {name {default "\0"}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "\0"} {
    error "flow: $name is not set"
  }
  return $default
}

proc flow::fail {message} {
  puts "FLOW-FAIL $message"
  exit 1
}

proc flow::step {message} {
  puts "\n== [string toupper $flow::stage] $message"
}

# Read the kit's views, one corner or the slow and fast pair
proc flow::read_kit {corners} {
  read_lef [flow::env TECH_LEF]
  foreach lef [concat [flow::env CELL_LEFS] [flow::env MACRO_LEFS]] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [flow::env LIBS_[string toupper $corner]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [flow::env LIBS_[string toupper [lindex $corners 0]]] {
      read_liberty $lib
    }
  }
}

# Open a saved stage with its constraints and wire values
proc flow::open_stage {stage_name database {corners {slow fast}}} {
  set flow::stage $stage_name
  flow::read_kit $corners
  read_db $database
  flow::read_constraints [flow::env FLOW_SDC]
  source [flow::env PLATFORM_DIR]/setRC.tcl
}

# Read an SDC in which every query pattern must match
# OpenSTA only warns when a pattern matches nothing, so the queries are wrapped
# for the duration of the read and each pattern of a query is tried alone.
proc flow::read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow::plain_QUERY {*}$args]
      flow::check_query QUERY $args
      return $found
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow::plain_$query ::$query
  }
  if {$status} {
    flow::fail "reading $sdc: $message"
  }
}

proc flow::check_query {query words} {
  if {"-quiet" in $words || "-of_objects" in $words || [llength $words] == 0} {
    return
  }
  set options [lrange $words 0 end-1]
  foreach pattern [lindex $words end] {
    if {[llength [::flow::plain_$query -quiet {*}$options $pattern]] == 0} {
      flow::fail "constraint query matches nothing: $query $pattern"
    }
  }
}

# Stop on an endpoint without a constraint
proc flow::check_constrained {} {
  set report [flow::capture check_setup -unconstrained_endpoints -verbose]
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> count]} {
    puts $report
    flow::fail "$count unconstrained endpoints"
  }
  puts "check: every endpoint is constrained"
}

# Stop on a macro outside the core, over another macro or off its orientation set
proc flow::check_macros {allowed_orients} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      flow::fail "macro $name is not fixed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      flow::fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni $allowed_orients} {
      flow::fail "macro $name has orientation [$inst getOrient]"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        flow::fail "macro $name overlaps $other"
      }
    }
    lappend boxes $name {*}$corners
  }
  puts "check: [expr {[llength $boxes] / 5}] macros legal"
}

# Stop on an instance whose supply pins are not on VDD and VSS
proc flow::check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    flow::fail "$open supply pins unconnected"
  }
  puts "check: every supply pin is connected"
}

proc flow::capture {args} {
  set path [file join [flow::env FLOW_BUILD] .capture.txt]
  {*}$args > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  file delete $path
  return $text
}

# Print and save the figures of a stage
proc flow::report_figures {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set std_area 0.0
  set macro_area 0.0
  set cells 0
  set flops 0
  set gated 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    set std_area [expr {$std_area + $area}]
    if {[string match [flow::env SLVT_PATTERN *_SL] [$master getName]]} {
      incr slvt
    }
    if {[flow::is_flop $master]} {
      incr flops
      incr gated [flow::is_gated $inst]
    }
  }
  set figures [dict create \
    stage $name \
    cells $cells \
    flops $flops \
    std_area_um2 [format %.1f $std_area] \
    macro_area_um2 [format %.1f $macro_area] \
    gated_share [format %.3f [expr {$flops ? double($gated) / $flops : 0}]] \
    slvt_share [format %.3f [expr {$cells ? double($slvt) / $cells : 0}]]]
  if {$core_area > 0} {
    dict set figures core_area_um2 [format %.1f $core_area]
    dict set figures utilization [format %.3f [expr {($std_area + $macro_area) / $core_area}]]
  }
  if {[llength [all_clocks]]} {
    dict set figures setup_wns_ps [format %.1f [worst_slack -max]]
    dict set figures setup_tns_ps [format %.1f [total_negative_slack -max]]
    dict set figures hold_wns_ps [format %.1f [worst_slack -min]]
  }
  set path [file join [flow::env FLOW_BUILD] reports $name.figures]
  file mkdir [file dirname $path]
  set handle [open $path w]
  dict for {key value} $figures {
    puts $handle "$key $value"
    puts [format "figure %-16s %s" $key $value]
  }
  close $handle
}

proc flow::is_flop {master} {
  expr {[$master isSequential] && ![string match ICG* [$master getName]]}
}

# Whether a flop's clock comes through a clock gate, buffers aside
proc flow::is_gated {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return 0
  }
  set net [$clock getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return 0
}

# Save a stage as a database and, where asked, as DEF
proc flow::save {name {def 0}} {
  set build [flow::env FLOW_BUILD]
  write_db $build/$name.odb
  if {$def} {
    write_def $build/$name.def
  }
  puts "saved $build/$name.odb"
}
