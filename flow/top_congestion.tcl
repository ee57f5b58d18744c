read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef
read_lef $::env(TILE_LEF)
read_def $::env(LAYOUT_DEF)

# CONGESTION MAP
# The heat map needs routes of this session, so the placed design is routed
# again here with the flow's layers and a single round of repair. The
# overflow figures that count are those of the flow's own global route.
source flow/top_settings.tcl
set_routing_layers -signal $top_signal_layers
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 1

# The heat map is filled only once the viewer has started.
gui::show "gui::set_heatmap Routing rebuild
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_display_controls {Nets/*} visible false
  save_image -width 2000 $::env(LAYOUT_IMAGE)" false
