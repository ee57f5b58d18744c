set build build/ssd_tile

source flow/libraries.tcl
read_db $build/place.odb
read_sdc $::env(TILE_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source flow/timing_report.tcl

# CLOCK TREE
# Clock wires are estimated as M5, which carries the tree, rather than at the
# platform's mean resistance, which is over twice as high.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30

# PORT BUDGETS BEHIND THE TREE
# The constraints are read again once the tree stands, so that the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/cts.skew.rpt
report_clock_latency -digits 1 >> $build/reports/cts.skew.rpt
timing_report $build/reports cts

write_db $build/cts.odb
write_def $build/cts.def
