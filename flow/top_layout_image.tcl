read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef
read_lef $::env(TILE_LEF)
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins: the supply straps would cover them, and the signal
# wires too unless LAYOUT_SIGNALS is 1, as for the routed picture.
set width 2000
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
set signals [expr {[info exists ::env(LAYOUT_SIGNALS)] && $::env(LAYOUT_SIGNALS) eq "1"}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal [expr {$signals ? "true" : "false"}]] \
  $::env(LAYOUT_IMAGE)
