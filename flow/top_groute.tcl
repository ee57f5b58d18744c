set build build/capella_ssd

source flow/top_libraries.tcl
read_db $build/place.odb
read_sdc $::env(TOP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# GLOBAL ROUTE
# Signals stay on M2 to M7. The route is kept even if it overflows, so that
# the congestion report and map show where.
set_routing_layers -signal $top_signal_layers
global_route -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion.rpt \
  -guide_file $build/route.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/reports/groute.wns.rpt
report_worst_slack -min -digits 1 >> $build/reports/groute.wns.rpt
report_tns -digits 1 >> $build/reports/groute.wns.rpt

write_db $build/groute.odb
