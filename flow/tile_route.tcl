set build build/ssd_tile

source flow/tile_corners.tcl
read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source flow/timing_report.tcl
source flow/tile_corner_report.tcl

# DETAILED ROUTE
read_guides $build/groute.guide
set_routing_layers -signal M2-M6 -clock M2-M6
set route_layers {-bottom_routing_layer M2 -top_routing_layer M6}
detailed_route {*}$route_layers -output_drc $build/reports/route.drc.rpt -verbose 1

# HOLD ON EXTRACTED WIRES
# The routed clock is faster than its M5 estimate, which eats into the hold
# margin, so hold is repaired once more and the new cells are routed.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build/route.spef
read_spef $build/route.spef
corner_report $build/reports/route_first.corners.rpt
global_route -start_incremental
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route {*}$route_layers -output_drc $build/reports/route.drc.rpt -verbose 1

# FILL
# Plain fillers only, in both flavours so that each gap takes the implant of
# its neighbours. Decap cells placed after routing can break spacing to the
# wires over them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef
read_spef $build/final.spef
timing_report $build/reports route
corner_report $build/reports/route.corners.rpt

set block [ord::get_db_block]
set drc [open $build/reports/route.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
set unrouted 0
foreach net [$block getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] ni {POWER GROUND} && $pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set report [open $build/reports/route.rpt w]
puts $report "router violations  $violations"
puts $report "unrouted nets      $unrouted"
foreach corner {ss ff} {
  puts $report [format "%-4s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $report
