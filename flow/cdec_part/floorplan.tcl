# cdec_part floorplan

source [file join [file dirname [info script]] setup.tcl]
set flow::stage floorplan
set build [flow::env FLOW_BUILD]

flow::step "read the netlist"
flow::read_kit {slow fast}
read_verilog $build/synth.v
link_design $design
flow::read_constraints [flow::env FLOW_SDC]
source [flow::env PLATFORM_DIR]/setRC.tcl
flow::check_constrained

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
if {$site eq "NULL"} {
  flow::fail "no site $site_name"
}

# Sum the cell and macro areas of the netlist
# Flops are counted at the size of the scan twins that replace them after the
# floorplan, so that the core holds the design as it will be placed.
set std_area 0.0
set macro_area 0.0
set line_buffers {}
set tile_buffers {}
lassign $scan_twin_map expression replacement
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $scan_flop_pattern [$master getName]] && ![string match $scan_exclude_pattern [$inst getName]]} {
    set master [[ord::get_db] findMaster [regsub $expression [$master getName] $replacement]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  switch [$master getName] \
    $line_buffer_master { lappend line_buffers $inst } \
    $tile_buffer_master { lappend tile_buffers $inst } \
    default { flow::fail "unplanned macro [$inst getName] of [$master getName]" }
}
if {[llength $line_buffers] != $line_buffer_count || [llength $tile_buffers] != $tile_buffer_count} {
  flow::fail "expected $line_buffer_count line-buffer and $tile_buffer_count tile-buffer macros,\
    found [llength $line_buffers] and [llength $tile_buffers]"
}

flow::step "size the core"
# Round the core to whole rows and sites, width over height at the aspect
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($std_area * $std_growth + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_area / $core_width}]
set rows [expr {round($core_height / $row_height)}]

# Round the rows so that both macro rows have their M4 pins on tracks
# The macros stand flush with the south and north core edges. The M4 tracks
# are laid through the line buffers' pins, and the row count is moved by up to
# a few rows until the flipped tile buffers' pins fall on the same tracks.
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set pin_pitch [$pin_layer getPitch]
set core_y0_dbu [expr {round($core_margin * $dbu)}]
set south_pin [flow::pin_height [[lindex $line_buffers 0] getMaster] $pin_layer 0]
set tile_master [[lindex $tile_buffers 0] getMaster]
set north_pin [flow::pin_height $tile_master $pin_layer 1]
set track_offset [expr {($core_y0_dbu + $south_pin) % $pin_pitch}]
set wanted_rows $rows
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8} {
  set candidate [expr {$wanted_rows + $step}]
  set north_y [expr {$core_y0_dbu + $candidate * [$site getHeight] - [$tile_master getHeight] + $north_pin}]
  if {($north_y - $track_offset) % $pin_pitch == 0} {
    set rows $candidate
    break
  }
}
if {($north_y - $track_offset) % $pin_pitch} {
  flow::fail "no row count near $wanted_rows puts the tile buffers' pins on tracks"
}
set sites [expr {round($rows * $row_height * $aspect / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "cells %.1f um2 with scan flops, macros %.1f um2, target %.0f%%" $std_area $macro_area [expr {100 * $utilization}]]
puts [format "core %.3f x %.3f um (%d rows of %d sites), aspect %.3f, utilization %.1f%%" \
  $core_width $core_height $rows $sites [expr {$core_width / $core_height}] \
  [expr {100 * ($std_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [flow::env PLATFORM_DIR]/openRoad/make_tracks.tcl
flow::shift_tracks $pin_layer $track_offset
puts [format "core rounded from %d to %d rows, %s tracks at offset %.3f um" $wanted_rows $rows \
  $pin_layer_horizontal [expr {double($track_offset) / $dbu}]]

flow::step "place the macros"
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# Spread macros of one master along an edge with nearly equal gaps, the
# western half in one orientation and the eastern half in the other.
# Each macro is then moved by at most half an M5 strap pitch, so that the rows
# cut by its halo end beside a core strap pair on both sides: the core straps
# stop at the halo, and a row end 2 um from the nearest strap put a clock leaf
# buffer over the partition's VSS drop limit (run P5).
proc strap_aligned_x {x width} {
  global core_x0 site_width macro_halo m5_strap_pitch m5_strap_offset m5_strap_width m5_strap_spacing
  # The western halo edge stands one site east of a strap pair
  set pair_end [expr {$m5_strap_offset + 2 * $m5_strap_width + $m5_strap_spacing}]
  set first [expr {ceil(($pair_end + $site_width + $macro_halo) / $site_width) * $site_width}]
  set k [expr {round(($x - $core_x0 - $first) / $m5_strap_pitch)}]
  set aligned [expr {$core_x0 + $first + $k * $m5_strap_pitch}]
  set aligned [expr {$core_x0 + round(($aligned - $core_x0) / $site_width) * $site_width}]
  # Report how far each halo edge lies from the nearest strap pair
  set west_gap [expr {$aligned - $macro_halo - $core_x0 - $pair_end - $k * $m5_strap_pitch}]
  set east_edge [expr {$aligned + $width + $macro_halo - $core_x0}]
  set next_pair [expr {$m5_strap_offset + ceil(($east_edge - $m5_strap_offset) / $m5_strap_pitch) * $m5_strap_pitch}]
  puts [format "  moved %+.3f um: halo edges %.3f um (west) and %.3f um (east) from a strap pair" \
    [expr {$aligned - $x}] $west_gap [expr {$next_pair - $east_edge}]]
  return $aligned
}

proc place_row {insts y west_orient east_orient} {
  global core_x0 core_width site_width dbu
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
  set count [llength $insts]
  set width [expr {double([[[lindex $insts 0] getMaster] getWidth]) / $dbu}]
  set gap [expr {($core_width - $count * $width) / ($count + 1)}]
  set index 0
  foreach inst $insts {
    set x [expr {$core_x0 + $gap + $index * ($width + $gap)}]
    set x [strap_aligned_x $x $width]
    set orient [expr {$index < $count / 2 ? $west_orient : $east_orient}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts [format "%-44s %-4s at %.3f %.3f" [$inst getName] $orient $x $y]
    incr index
  }
}

# Line buffers stand in a row on the south edge, where fill enters. Their pins
# are on the west side in R0, so the western half is mirrored to face east: the
# middle two then share one pin channel, and every macro faces logic.
place_row $line_buffers $core_y0 MY R0

# Tile buffers stand on the north edge beside the return pins, facing the
# channel between them, where the return register is placed.
set tile_height [expr {double([[[lindex $tile_buffers 0] getMaster] getHeight]) / $dbu}]
place_row $tile_buffers [expr {$core_y1 - $tile_height}] R180 MX

foreach inst [concat $line_buffers $tile_buffers] {
  $inst setPlacementStatus FIRM
}
flow::check_macros $macro_orients
flow::check_macro_pins $pin_layer
flow::cover_macro_pins $pin_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]

flow::step "cut rows and place taps"
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

flow::step "reserve the M6 bands"
# Centre each band in the gap above a strap pair, in every other pitch
set pair_width [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set band_offset [expr {$m6_strap_offset + $pair_width + ($strap_pitch - $pair_width - $band_height) / 2}]
set layer [[ord::get_db_tech] findLayer $band_layer]
set bands 0
for {set y [expr {$core_y0 + $band_offset}]} {$y + $band_height <= $core_y1} {set y [expr {$y + $band_period}]} {
  odb::dbObstruction_create $block $layer 0 [expr {round($y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round(($y + $band_height) * $dbu)}]
  incr bands
}
puts [format "%d bands of %.2f um every %.2f um on %s, %.0f%% of its tracks" \
  $bands $band_height $band_period $band_layer [expr {100 * $bands * $band_height / $core_height}]]

flow::step "place the pins"
# Keep pins off the macro spans, where the macros' M4 blocks the access
foreach inst [concat $line_buffers $tile_buffers] {
  set box [$inst getBBox]
  set edge [expr {[$box yMin] == round($core_y0 * $dbu) ? "bottom" : "top"}]
  set x0 [expr {double([$box xMin]) / $dbu - $macro_halo}]
  set x1 [expr {double([$box xMax]) / $dbu + $macro_halo}]
  lappend pin_exclusions -exclude [format "%s:%.2f-%.2f" $edge $x0 $x1]
}
lappend pin_exclusions -exclude right:*
foreach {patterns edge} [list $pins_south bottom $pins_north top $pins_west left] {
  set names [lmap port [get_ports $patterns] {get_full_name $port}]
  set_io_pin_constraint -pin_names $names -region $edge:*
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance [expr {2 * $core_margin}] {*}$pin_exclusions

set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join [file dirname [info script]] pdn.tcl]

flow::check_macros $macro_orients
flow::check_supplies
flow::report_figures floorplan
flow::save floorplan
