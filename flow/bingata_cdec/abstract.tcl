# bingata_cdec abstract

source [file join [file dirname [info script]] setup.tcl]
set flow::stage abstract
flow::read_kit slow
read_db [flow::env FLOW_BUILD]/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set supply_layer M9
set supply_layer_object [$tech findLayer $supply_layer]

flow::step "make the $supply_layer straps the supply pins"
# The grid meets the die edge on M9 only in short stubs, and those are the supply pins of
# the database. The bumps land on the straps, so in this session every M9 strap moves into
# its net's pin. The straps and the vias beneath them leave the wiring, so that the
# abstract shows no obstruction of its own over the pins.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    flow::fail "no $net_name net or pin"
  }
  set bpin [odb::dbBPin_create $bterm]

  # Collect the straps and the vias that land on them
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        if {[$wire getTechLayer] eq $supply_layer_object} {
          lappend straps $wire
        }
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {[$via getTopLayer] eq $supply_layer_object} {
        lappend vias $wire
      }
    }
  }

  # Move the straps into the pin
  foreach wire $straps {
    odb::dbBox_create $bpin $supply_layer_object [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
  }
  foreach wire [concat $straps $vias] {
    odb::dbSBox_destroy $wire
  }
  if {![llength $straps]} {
    flow::fail "$net_name has no strap on $supply_layer"
  }
  $bpin setPlacementStatus FIRM
  puts "view: [llength $straps] $supply_layer straps in the $net_name pin"
}

flow::step "block the layers below the supply pins"
# The top routes signals up to M7 and carries the mesh on M8, so the layers below M9 are
# closed over the whole die.
set blocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$supply_layer_object getRoutingLevel]} {
    continue
  }
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  lappend blocked [$layer getName]
}
puts "view: $blocked blocked over the die"

flow::step "write the abstract"
write_abstract_lef -bloat_factor 0 [flow::env FLOW_BUILD]/$design.lef
puts "view: wrote [flow::env FLOW_BUILD]/$design.lef"
