read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FLE_DEF)

# the rails would hide the cells, so the picture leaves the grid out
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -resolution $::env(FLE_RESOLUTION) $::env(FLE_IMAGE)
