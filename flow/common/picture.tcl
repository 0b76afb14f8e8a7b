# layout picture of a level, drawn from its DEF
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(PARTITION_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

save_image -resolution $env(PICTURE_RESOLUTION) $env(PICTURE_PNG)
