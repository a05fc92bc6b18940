# bingata_cdec picture

set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/$stage.def

# Leave out the supply mesh, which covers the cells
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png
