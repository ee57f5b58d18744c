source flow/top_corners.tcl
set step $::env(ROUTE_STEP)
read_db [expr {$step eq "global" ? "$build/cts.odb" : "$build/cts_groute.odb"}]
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source $::env(PNR_HOOKS)
source $::env(PNR_TOP_HOOKS)
source flow/timing_report.tcl
source flow/tile_corner_report.tcl
source flow/top_clock_taps.tcl
source flow/top_repair.tcl

set block [ord::get_db_block]

# ROUTING LAYERS
# Signals and clocks stay on M2 to M7. M8 and M9 carry the supplies.
set_routing_layers -signal $top_signal_layers -clock $top_signal_layers
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$step eq "global"} {
  # GLOBAL ROUTE
  # The route is kept even if it overflows, so that the report shows where.
  global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/cts_groute.congestion.rpt

  # EARLY PINS ON ROUTED ESTIMATES
  # The routed estimate of the clock differs from that of the tree step, so
  # the SRAM and tile buffers are moved again to meet their aims.
  estimate_parasitics -global_routing
  set top_tap_reach 60.0
  set top_tap_tolerance 10.0
  set top_tap_buffer_delay 60.0
  retune_early_taps $::env(TOP_SRAM_CLOCK_EARLY) $::env(TOP_TILE_INSERTION_SS)
  estimate_parasitics -global_routing
  early_pin_report $build/reports/cts_groute_first.early.rpt

  # REPAIR ON ROUTED ESTIMATES
  corner_report $build/reports/cts_groute_first.corners.rpt
  hold_units_report $build/reports/cts_groute_first.hold_units.rpt ff $::env(TOP_HOLD_MARGIN)
  repair_design
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
  set hold_cells [repair_hold $::env(TOP_HOLD_MARGIN)]
  detailed_placement
  check_placement -verbose

  # SECOND GLOBAL ROUTE
  # The repairs touch thousands of nets. An incremental session opened after
  # them has no record of those nets: it rerouted none, and the share of the
  # die over 115% of what detailed routing can fill rose twentyfold (run
  # top_route B), so the whole design is routed again.
  global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/cts_groute.congestion.rpt

  # REPORTS
  estimate_parasitics -global_routing
  set report [open $build/reports/cts_groute.latency.rpt w]
  foreach corner {ss ff} {
    puts $report [format "%-4s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
  }
  puts $report "hold cells $hold_cells"
  close $report
  early_pin_report $build/reports/cts_groute.early.rpt
  timing_report $build/reports cts_groute
  corner_report $build/reports/cts_groute.corners.rpt

  write_guides $build/cts_groute.guide
  write_db $build/cts_groute.odb
  write_def $build/cts_groute.def
}

if {$step eq "detailed"} {
  # DETAILED ROUTE
  # The router runs on eight threads, pinned, so that runs repeat.
  read_guides $build/cts_groute.guide
  set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}
  set_thread_count 8
  detailed_route {*}$route_layers -output_drc $build/reports/route.drc.rpt -verbose 1
  finish_route
  set_thread_count 4

  # REPAIR ON EXTRACTED WIRES
  # Extraction refuses a layout with shorts. Repair then works on routed
  # estimates, and the short stands in the router's report.
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    puts "extraction refused: $message"
    estimate_parasitics -global_routing
  } else {
    write_spef $build/route.spef
    read_spef $build/route.spef
  }
  corner_report $build/reports/route_first.corners.rpt
  global_route -start_incremental
  set given_back [give_back_hold_cells 25 [expr {$::env(TOP_HOLD_MARGIN) + 5}]]
  repair_design
  repair_timing -setup -setup_margin 0
  set hold_cells [repair_hold $::env(TOP_HOLD_MARGIN)]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  set_thread_count 8
  detailed_route {*}$route_layers -output_drc $build/reports/route.drc.rpt -verbose 1
  finish_route
  set_thread_count 4

  # FILL
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  global_connect
  check_placement -verbose

  # The router's own check of the finished layout, fillers included.
  detailed_route {*}$route_layers -check_only -output_drc $build/reports/route.drc.rpt

  # ROUTED DATABASE
  # The ECO stage mends what the router left, and writes the final database.
  set drc [open $build/reports/route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  file copy -force $build/reports/route.drc.rpt $build/reports/route_stage.drc.rpt
  set report [open $build/reports/route_stage.rpt w]
  puts $report "router violations  $violations"
  puts $report "hold cells         $hold_cells"
  puts $report "hold cells removed $given_back"
  close $report
  write_db $build/route.odb
  write_def $build/route.def
}

