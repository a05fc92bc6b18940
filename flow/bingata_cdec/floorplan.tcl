# bingata_cdec floorplan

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

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Find the blocks by master
set partitions {}
set data_srams {}
set tag_srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $partition_master { lappend partitions $inst } \
        $data_sram_master { lappend data_srams $inst } \
        $tag_sram_master { lappend tag_srams $inst }
}
if {[llength $partitions] != 4 || [llength $data_srams] != 2 || [llength $tag_srams] != 1} {
    flow::fail "expected 4 partitions, 2 data SRAMs and 1 tag SRAM, found [llength $partitions], [llength $data_srams] and [llength $tag_srams]"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set data_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_srams]
set part_w [microns [[[lindex $partitions 0] getMaster] getWidth]]
set part_h [microns [[[lindex $partitions 0] getMaster] getHeight]]
set sram_w [microns [[[lindex $data_srams 0] getMaster] getWidth]]

# Sum the cell area of each band
# Flops count at the size of their scan twins. Synthesis names only the registers by
# unit, so the unnamed logic is shared out in proportion to each band's registers.
array set cell_area {north 0.0 south 0.0 west 0.0 free 0.0}
lassign $scan_twin_map expression replacement
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match $scan_flop_pattern [$master getName]]} {
        set master [[ord::get_db] findMaster [regsub $expression [$master getName] $replacement]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set home free
    dict for {band units} $band_units {
        foreach unit $units {
            if {[string match $unit.* [$inst getName]]} {
                set home $band
            }
        }
    }
    set cell_area($home) [expr {$cell_area($home) + $area}]
}
set named [expr {$cell_area(north) + $cell_area(south) + $cell_area(west)}]
foreach band {north south west} {
    set band_area($band) [expr {$cell_area($band) * (1 + $cell_area(free) / $named)}]
}

flow::step "size the bands"
# Cells fill 51% of each band at synthesis. The clock tree, repair and hold buffers add
# about a quarter, which leaves room for routing at the end.
set channel_x [expr {[snap_up [expr {$part_w + $channel_target}] $grid_x] - $part_w}]
set channel_y [expr {[snap_up [expr {$part_h + $channel_target}] $grid_y] - $part_h}]
if {$channel_x > $channel_limit || $channel_y > $channel_limit} {
    flow::fail "channels of [format %.2f $channel_x] and [format %.2f $channel_y] um exceed $channel_limit um"
}
set array_w [expr {2 * $part_w + $channel_x}]
set array_h [expr {2 * $part_h + $channel_y}]

set north_h [snap_up [expr {$band_area(north) / ($array_w * $band_utilization) + $halo}] $grid_y]
set south_h [snap_up [expr {$band_area(south) / ($array_w * $band_utilization) + $halo}] $grid_y]
set core_h [snap_up [expr {$north_h + $array_h + $south_h}] $grid_y]

# Stack the SRAMs, each in a slot of its height and a halo on either side
set sram_order [list [lindex $data_srams 0] [lindex $tag_srams 0] [lindex $data_srams 1]]
set stack_h 0.0
foreach inst $sram_order {
    set stack_h [expr {$stack_h + [snap_up [expr {[microns [[$inst getMaster] getHeight]] + 2 * $halo}] $grid_y]}]
}

# The stack can set the height, and the south band then takes the extra
if {$stack_h > $core_h} {
    set south_h [expr {$south_h + $stack_h - $core_h}]
    set core_h $stack_h
}
set west_logic_w [expr {$band_area(west) / ($core_h * $band_utilization)}]
set west_w [snap_up [expr {$sram_w + 2 * $halo + $west_logic_w}] $grid_x]
set core_w [snap_up [expr {$west_w + $array_w + $halo}] $grid_x]

# Place the core in the die
# The west margin is wider, so that the register and test pins reach M5 before the
# SRAMs, which block M1 to M4 along that edge.
set core_lx $margin_west
set core_ly $margin_other
set core_ux [expr {$core_lx + $core_w}]
set core_uy [expr {$core_ly + $core_h}]
set die_w [expr {$core_ux + $margin_other}]
set die_h [expr {$core_uy + $margin_other}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source [flow::env PLATFORM_DIR]/openRoad/make_tracks.tcl

puts [format "core partition %.2f x %.2f um" $part_w $part_h]
puts [format "core channels %.2f x %.2f um" $channel_x $channel_y]
puts [format "core west column %.2f um wide, %.0f um2 of cells, SRAM stack %.2f um" $west_w $band_area(west) $stack_h]
puts [format "core north band %.2f um high, %.0f um2 of cells" $north_h $band_area(north)]
puts [format "core south band %.2f um high, %.0f um2 of cells" $south_h $band_area(south)]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_w $core_h $die_w $die_h]

flow::step "place the partitions"
# A 2 x 2 array in R0 east of the west column, between the bands. Partition p sits in
# column p % 2 and row p / 2.
set array_lx [expr {$core_lx + $west_w}]
set array_ly [expr {$core_ly + $south_h}]

# Raise the array by part of a track so that the west pins land on the top's M4 tracks.
# The partition lays its own M4 tracks through its pins at an offset that follows its
# SRAM rows, so the offset is read from its abstract on every run.
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set pin_pitch [$pin_layer getPitch]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin
set part_pin_y [flow::pin_height [[lindex $partitions 0] getMaster] $pin_layer 0]
set array_lift [expr {($track_origin - round($array_ly * $dbu) - $part_pin_y) % $pin_pitch}]
set array_ly [expr {$array_ly + [microns $array_lift]}]
puts [format "core partitions raised by %.3f um onto the %s tracks" [microns $array_lift] $pin_layer_horizontal]

foreach inst $partitions index {0 1 2 3} {
    set x [expr {$array_lx + ($index % 2) * ($part_w + $channel_x)}]
    set y [expr {$array_ly + ($index / 2) * ($part_h + $channel_y)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

flow::step "place the SRAMs"
# A stack at the west edge, mirrored so that their pins face east into the meta cache,
# with the tag SRAM between the two data ways.
set slot_y [snap_down [expr {$core_ly + ($core_h - $stack_h) / 2}] $grid_y]
foreach inst $sram_order {
    place_macro -macro_name [$inst getName] -location [list $core_lx $slot_y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    set slot_y [expr {$slot_y + [snap_up [expr {[microns [[$inst getMaster] getHeight]] + 2 * $halo}] $grid_y]}]
}
flow::check_macros $macro_orients
flow::check_macro_pins $pin_layer

flow::step "cut rows and add taps"
# The end caps are tap cells too, so the short rows in the column channel are tapped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

flow::step "place the pins"
set north_pins [get_ports $pins_north]
set south_pins [get_ports $pins_south]
set west_pins [get_ports $pins_west]
if {[llength $north_pins] + [llength $south_pins] + [llength $west_pins] != [llength [get_ports *]]} {
    flow::fail "some ports have no edge"
}
set array_ux [expr {$array_lx + $array_w}]
set_io_pin_constraint -pin_names $north_pins -region top:${array_lx}-${array_ux}
set_io_pin_constraint -pin_names $south_pins -region bottom:${array_lx}-${array_ux}
set_io_pin_constraint -pin_names $west_pins -region left:*
# Eight tracks between pins spread the 600 return and 564 memory pins over the array's width
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks

set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join [file dirname [info script]] pdn.tcl]

# Check that the router finds a way into every block pin past the supply metal
flow::step "check the block pins"
pin_access

flow::check_supplies
flow::report_figures floorplan
flow::save floorplan 1
