# Shared flow procedures

namespace eval flow {
  variable stage ""
  variable corners {}
}

# Read the router's hooks, which the make include names
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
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

# Read the technology, cell and macro LEFs
proc flow::read_lefs {} {
  read_lef [flow::env TECH_LEF]
  foreach lef [concat [flow::env CELL_LEFS] [flow::env MACRO_LEFS]] {
    read_lef $lef
  }
}

# Read the kit's views, one corner or the slow and fast pair
proc flow::read_kit {corners} {
  set flow::corners $corners
  flow::read_lefs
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

# Height of a master's pins on a layer within the master, in database units
# With flipped set, the height is taken from the top edge, as in MX or R180.
proc flow::pin_height {master layer flipped} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        return [expr {$flipped ? [$master getHeight] - $center : $center}]
      }
    }
  }
  flow::fail "[$master getName] has no signal pin on [$layer getName]"
}

# Replace the tracks of a horizontal layer with one pattern at the given offset
proc flow::shift_tracks {layer offset} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  set pitch [$layer getPitch]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  set die [$block getDieArea]
  $grid addGridPatternX $x_origin $x_count $x_step
  $grid addGridPatternY $offset [expr {([$die yMax] - $offset) / $pitch + 1}] $pitch
}

# Stop on a macro pin of the layer that lies off its tracks
proc flow::check_macro_pins {layer} {
  set block [ord::get_db_block]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set off 0
  set pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set layers [lmap mpin [$mterm getMPins] {lmap box [$mpin getGeometry] {$box getTechLayer}}]
      if {[lsearch [concat {*}$layers] $layer] < 0} {
        continue
      }
      set box [$iterm getBBox]
      incr pins
      if {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step} {
        incr off
      }
    }
  }
  if {$off} {
    flow::fail "$off of $pins macro pins on [$layer getName] lie off its tracks"
  }
  puts "check: $pins macro pins on [$layer getName] tracks"
}

# Cover the signal pins of every macro with an obstruction on the layer above
# A macro edge whose pins sit on the tracks of the layer above gets a column
# of stacked vias dropped onto its pins, which leaves spacing faults between
# neighbouring pins that the router can't clear. Covered, the pins are reached
# along their own layer.
proc flow::cover_macro_pins {pin_layer cover_layer} {
  set block [ord::get_db_block]
  set covered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set boxes {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set layers [concat {*}[lmap mpin [$mterm getMPins] {lmap box [$mpin getGeometry] {$box getTechLayer}}]]
      if {[lsearch $layers $pin_layer] >= 0} {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $boxes]} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    odb::dbObstruction_create $block $cover_layer $x0 $y0 $x1 $y1
    incr covered
  }
  puts "check: pins of $covered macros covered on [$cover_layer getName]"
}

# Stop on a signal wire or via inside a routing obstruction of the layer
# The router keeps out of obstructions, and this confirms it on the result.
proc flow::check_obstructions_free {layer} {
  set block [ord::get_db_block]
  set areas {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set inside {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ($layer ne [$via getTopLayer] && $layer ne [$via getBottomLayer])} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $layer} {
        continue
      }
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax]} {
          dict set inside [$net getName] 1
        }
      }
    }
  }
  if {[dict size $inside]} {
    flow::fail "[dict size $inside] nets run through obstructions on [$layer getName]: [lrange [dict keys $inside] 0 4]"
  }
  puts "check: [llength $areas] obstructions on [$layer getName] free of signal wires"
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

# Stop on a macro clock pin far from the mean latency of the registers
# The tree builder can give macros a shorter branch of their own, which then
# costs hold buffers on every input of the macro.
proc flow::check_macro_clocks {pin_names limit} {
  set corner [lindex $flow::corners 0]
  set mean [mean_clock_arrival [get_name [lindex [all_clocks] 0]] $corner]
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name $pin_names {
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {$pin eq ""} {
        continue
      }
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  puts [format "clock: macro clock pins lie up to %.1f ps from the register mean at %s" $worst $corner]
  if {abs($worst) > $limit} {
    flow::fail "a macro clock pin lies [format %.1f $worst] ps from the register mean"
  }
}

# Put a buffer on every port that meets logic directly
# Repairs buffer most ports on their own. The rest get one here: an input
# whose net reaches anything but buffers, such as a pin that feeds a register
# and logic at once, and an output whose driver has other loads, such as a
# scan output taken from a flop that also feeds logic. An output's buffer
# drives the port alone. Ports named in skip (the clock and static test pins)
# stay bare.
proc flow::buffer_bare_ports {buffer_cell skip} {
  set block [ord::get_db_block]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    if {$net eq "NULL" || $direction ni {INPUT OUTPUT} || [$bterm getSigType] ne "SIGNAL" || $name in $skip} {
      continue
    }
    set bare [expr {$direction eq "OUTPUT" && [llength [$net getITerms]] > 1}]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {$direction eq "INPUT" && ![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set index [llength $buffered]
    if {$direction eq "INPUT"} {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
        -buffer_name port_buffer_$index -net_name port_net_$index
    } else {
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $name] \
        -buffer_name port_buffer_$index -net_name port_net_$index
    }
    lappend buffered $name
  }
  puts "check: [llength $buffered] bare ports buffered: $buffered"
}

# Route globally, and stop on any overflow
# The router refuses to end with overflow unless allowed to, so an error here
# means congestion, which its report file then shows.
proc flow::global_route {congestion_report} {
  file delete $congestion_report
  if {[catch {::global_route -congestion_report_file $congestion_report -verbose} message]} {
    flow::fail "global route overflow: $message (see $congestion_report)"
  }
  puts "route: global route overflow 0"
}

proc flow::report_slack {label} {
  puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
    $flow::stage $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# Whether timing or a design rule fails on the present parasitics
proc flow::needs_repair {} {
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts "route: $limits slew, capacitance and fanout violations"
  expr {$limits > 0 || [worst_slack -max] < 0 || [worst_slack -min] < 0}
}

# Give the cut layers the platform's via resistances
# The technology LEF has none, and extraction takes a via's resistance from its
# layer, so without them every via counted as a short. Sign-off counts them, and
# a leaf clock net read about 5 ps later there than in the flow at FF (run T10).
proc flow::set_cut_resistances {} {
  set handle [open [flow::env PLATFORM_DIR]/setRC.tcl]
  set text [read $handle]
  close $handle
  set tech [ord::get_db_tech]
  set count 0
  foreach {line name kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      flow::fail "setRC.tcl names an unknown cut layer $name"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr count
  }
  if {!$count} {
    flow::fail "setRC.tcl gives no via resistance"
  }
  puts "check: $count cut layers given the platform's via resistance"
}

# Extract a routed layout with the router and time each corner by it
# These parasitics serve only the stage's own repairs and figures, and leave no
# file behind. The SPEFs that later stages read come from extract.tcl on the DEF,
# which extracts as sign-off does.
proc flow::extract {} {
  flow::set_cut_resistances
  extract_parasitics -ext_model_file [flow::env PLATFORM_DIR]/rcx_patterns.rules
  set path [file join [flow::env FLOW_BUILD] .parasitics_[pid].spef]
  write_spef $path
  foreach corner $flow::corners {
    read_spef -corner $corner $path
  }
  file delete $path
}

# The file is named by process, since stages of one level run side by side
proc flow::capture {args} {
  set path [file join [flow::env FLOW_BUILD] .capture_[pid].txt]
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
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    incr cells
    set std_area [expr {$std_area + $area}]
    if {[string match [flow::env SLVT_PATTERN *_SL] [$master getName]]} {
      incr slvt
    }
    if {[flow::is_spare $inst]} {
      incr spares
    } elseif {[flow::is_flop $master]} {
      incr flops
      incr gated [flow::is_gated $inst]
    }
  }
  set figures [dict create \
    stage $name \
    cells $cells \
    spare_cells $spares \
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
    dict set figures hold_tns_ps [format %.1f [total_negative_slack -min]]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set figures [dict merge $figures [flow::clock_figures $name]]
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

# Latency and skew at the register clock pins, by clock and corner
# The skew is the spread of latencies with the early and late derates applied,
# so it runs above the tree's own skew by about a tenth of the latency.
proc flow::clock_figures {name} {
  set path [file join [flow::env FLOW_BUILD] reports ${name}_clock.rpt]
  set handle [open $path w]
  set figures {}
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach corner $flow::corners {
      set text [flow::capture report_clock_latency -clock $clock -corner $corner -digits 1]
      puts $handle "clock $clock corner $corner\n$text"
      puts $handle [flow::capture report_clock_skew -clock $clock -corner $corner -digits 1]
      set early {}
      set late {}
      foreach {match low high} [regexp -all -inline {\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $text] {
        lappend early $low
        lappend late $high
      }
      if {![llength $early]} {
        flow::fail "no latency for clock $clock at corner $corner"
      }
      set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
      dict set figures clock_latency_${clock}_${corner}_ps [format %.1f [mean_clock_arrival $clock $corner]]
      dict set figures clock_skew_${clock}_${corner}_ps [format %.1f $skew]
    }
  }
  close $handle
  return $figures
}

# Spare cells are named by group and type
proc flow::is_spare {inst} {
  string match spare_g* [$inst getName]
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
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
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

source [file join [file dirname [info script]] spares.tcl]
