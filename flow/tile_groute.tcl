set build build/ssd_tile

source flow/tile_corners.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source flow/timing_report.tcl
source flow/tile_corner_report.tcl

# ROUTING LAYERS
# Signals and clocks stay on M2 to M6. M1 holds the cell pins and rails, and
# the top crosses the tile on M7.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 $::env(TILE_LAYER_ADJUSTMENT)

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/groute.congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# SECOND GLOBAL ROUTE
# An incremental session opened after the repairs has no record of the nets
# that they changed, so the whole tile is routed again.
global_route -congestion_report_file $build/reports/groute.congestion.rpt -verbose

# REPORTS
estimate_parasitics -global_routing
timing_report $build/reports groute
corner_report $build/reports/groute.corners.rpt

write_guides $build/groute.guide
write_db $build/groute.odb
write_def $build/groute.def
