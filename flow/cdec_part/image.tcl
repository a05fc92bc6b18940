# cdec_part picture

set build $::env(FLOW_BUILD)
set stage placed
if {[info exists ::env(FLOW_IMAGE_STAGE)]} {
  set stage $::env(FLOW_IMAGE_STAGE)
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/$stage.def

save_image -resolution 0.1 $build/$stage.png
