# cdec_part abstract

source [file join [file dirname [info script]] setup.tcl]
set flow::stage abstract
flow::read_kit slow
read_db [flow::env FLOW_BUILD]/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set band_layer_object [$tech findLayer $band_layer]

flow::step "block the layers the partition routes on"
# Collect the bands and drop their routing blockages from this session only
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $band_layer_object} {
    lappend bands [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
set bands [lsort -integer -index 0 $bands]

# Block every layer below the bands in full, and the band layer between bands
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level < [$band_layer_object getRoutingLevel]} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  } elseif {$layer eq $band_layer_object} {
    set y [$die yMin]
    foreach band $bands {
      lassign $band low high
      odb::dbObstruction_create $block $layer [$die xMin] $y [$die xMax] $low
      set y $high
    }
    odb::dbObstruction_create $block $layer [$die xMin] $y [$die xMax] [$die yMax]
  }
}
puts "[llength $bands] bands left open on $band_layer"

flow::step "write the abstract"
write_abstract_lef -bloat_factor 0 [flow::env FLOW_BUILD]/cdec_part.lef
puts "view: wrote [flow::env FLOW_BUILD]/cdec_part.lef"
