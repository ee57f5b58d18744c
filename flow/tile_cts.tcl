set build build/ssd_tile

source flow/tile_corners.tcl
read_db $build/place.odb
read_sdc $::env(TILE_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source flow/scan_stitch.tcl
source flow/tile_scan_order.tcl
source flow/timing_report.tcl
source flow/tile_corner_report.tcl

# CLOCK TREE
# Clock wires are estimated as M5, which carries the tree, rather than at the
# platform's mean resistance, which is over twice as high.
set_wire_rc -clock -layer M5
source $::env(PNR_HOOKS)
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$cts_tool_options

# SCAN ORDER BY CLOCK LEAF
# Chains stitched by place join flops on far branches of the tree, and most
# of those scan paths would need hold cells.
order_scan_chains_by_leaf 2

# PORT BUDGETS BEHIND THE TREE
# The constraints are read again once the tree stands, so that the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)

# SETUP AT SS, HOLD AT FF AND SS
# An input launches at the mean arrival with the early derate and its
# register captures with the late one, so every input path needs hold cells.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report [open $build/reports/cts.latency.rpt w]
foreach corner {ss ff} {
  puts $report [format "%-4s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $report
report_clock_skew -digits 1 > $build/reports/cts.skew.rpt
report_clock_latency -digits 1 >> $build/reports/cts.skew.rpt
timing_report $build/reports cts
corner_report $build/reports/cts.corners.rpt

write_db $build/cts.odb
write_def $build/cts.def
