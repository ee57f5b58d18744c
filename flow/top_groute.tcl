source flow/top_libraries.tcl
read_db $build/place.odb
read_sdc $::env(TOP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(PNR_TOP_HOOKS)

# GLOBAL ROUTE
# Signals stay on M2 to M7. The lower layers keep more room for pin access
# and the rails, while M6, the only east-west layer over the SRAM band, and
# M7, the only one over the tiles, give nearly all of theirs. The route is
# kept even if it overflows, so that the congestion report and map show
# where.
set_routing_layers -signal $top_signal_layers
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion.rpt \
  -guide_file $build/route.guide

estimate_parasitics -global_routing
source flow/timing_report.tcl
timing_report $build/reports groute

write_db $build/groute.odb
