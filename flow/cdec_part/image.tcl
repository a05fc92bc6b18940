# cdec_part picture

set build $::env(FLOW_BUILD)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/placed.def

save_image -resolution 0.1 $build/placed.png
