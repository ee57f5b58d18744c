source flow/top_corners.tcl
read_db $build/place.odb
read_sdc $::env(TOP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $top_signal_layers -clock $top_signal_layers
source $::env(PNR_HOOKS)
source $::env(PNR_TOP_HOOKS)
source flow/timing_report.tcl
source flow/tile_corner_report.tcl
source flow/top_clock_taps.tcl
source flow/top_scan_order.tcl
source flow/top_repair.tcl

set block [ord::get_db_block]

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would balance the SRAMs and tiles on one macro tree of
# its own. Both are hung on the finished tree instead, each at the arrival
# that it needs.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $top_sram_cell $top_tile_cell]} {
    [$inst findITerm clk] disconnect
  }
}

# CLOCK TREES
# Clock wires are estimated as M5, which carries the tree.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$cts_tool_options {*}$top_cts_options
estimate_parasitics -placement

# EARLY TAPS
# Each SRAM pair and each tile takes its own buffer, fed from the branch of
# the tree nearest to it whose arrival at SS lies closest to its aim, with
# repeaters on the way where that branch is far. With one buffer alone the
# C pairs and the far tiles found no branch early enough near them, and
# landed 20 to 100 ps late (run top_route, C).
set top_tap_buffer BUFx8_ASAP7_75t_L
set top_tap_buffer_delay 60.0      ;# ps at SS, first guess of buffer and wire
set top_tap_rounds 6
set top_tap_reach 60.0             ;# um
set top_tap_tolerance 6.0          ;# ps
set top_tap_segment 50.0           ;# um of wire at most behind a buffer
set top_tap_slope 0.7              ;# ps for each um to the pins, first guess
set ::clock_tree_built 1
set mean_ss [mean_clock_arrival clk ss]
set taps [clock_taps clk ss]
foreach {west east} [sram_pairs] {
  hang_on_tree $taps [list $west $east] [expr {$mean_ss - $::env(TOP_SRAM_CLOCK_EARLY)}] sram_clk_[pair_name $west]
}
foreach tile [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $top_tile_cell ? [$inst getName] : [continue]}
}]] {
  hang_on_tree $taps [list [$block findInst $tile]] [expr {$mean_ss - $::env(TOP_TILE_INSERTION_SS)}] tile_clk_$tile
}

# Whether a clock net lies behind a clock gate.
proc gated_clock_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# INGRESS ON AN EARLY BRANCH
# The operand inputs' minimum delay of 0 counts from the registers' mean
# arrival, and the ingress registers captured about 32 ps after it at FF, so
# hold repair put four buffers on op_tvalid's shared nets ahead of the
# setup-critical hold_count (run top_grid E4). The ingress registers on the
# plain clock are hung on the tree TOP_INGRESS_CLOCK_EARLY ps ahead of the
# mean at SS. The beat registers stay behind their clock gate, whose enable
# check would lose the gate's own insertion of about 100 ps on top.
set ingress_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match u_ingress.* [$inst getName]] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {![gated_clock_net [$clock_pin getNet]]} {
    lappend ingress_registers $clock_pin
  }
}
if {[llength $ingress_registers] == 0} {
  error "ingress: no register on the plain clock found"
}
puts "ingress: [llength $ingress_registers] registers on the plain clock"
foreach pin $ingress_registers {
  $pin disconnect
}
hang_pins_on_tree $taps $ingress_registers [expr {$mean_ss - $::env(TOP_INGRESS_CLOCK_EARLY)}] ingress_clk_registers
detailed_placement

# The tree is kept from here on. Repair would otherwise move the registers'
# mean arrival away from the early pins, which stay where they were hung.
keep_clock_tree
estimate_parasitics -placement
early_pin_report $build/reports/cts_tree.early.rpt

# SCAN ORDER BY CLOCK LEAF
order_top_chains_by_leaf [concat $top_scan_chains $top_apb_scan_chain]

# PORT BUDGETS BEHIND THE TREE
read_sdc $::env(TOP_FUNC_SDC)

# SETUP AT SS, HOLD AT FF AND SS
estimate_parasitics -placement
corner_report $build/reports/cts_tree.corners.rpt
hold_units_report $build/reports/cts_tree.hold_units.rpt ff $::env(TOP_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
set hold_cells [repair_hold $::env(TOP_HOLD_MARGIN)]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report [open $build/reports/cts.latency.rpt w]
foreach corner {ss ff} {
  puts $report [format "%-4s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
puts $report "hold cells $hold_cells"
close $report
report_clock_skew -digits 1 > $build/reports/cts.skew.rpt
report_clock_latency -digits 1 >> $build/reports/cts.skew.rpt
early_pin_report $build/reports/cts.early.rpt
timing_report $build/reports cts
corner_report $build/reports/cts.corners.rpt

write_db $build/cts.odb
write_def $build/cts.def
