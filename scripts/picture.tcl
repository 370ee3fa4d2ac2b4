# usage: openroad -exit scripts/picture.tcl, with PICTURE_DEF, PICTURE_FILE and PICTURE_WIDTH set
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros over the rows, without the grid and the taps, the die alone
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width $::env(PICTURE_WIDTH) \
  -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/met4 false} \
  -display_option {Layers/met5 false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_FILE)
