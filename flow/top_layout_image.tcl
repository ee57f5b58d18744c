read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef
read_lef $::env(TILE_LEF)
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins: the supply straps and signal wires would cover them.
set width 2000
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(LAYOUT_IMAGE)
