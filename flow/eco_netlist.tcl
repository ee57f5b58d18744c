source flow/top_libraries.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/$top_sram_cell.lef
read_lef $::env(TILE_LEF)
read_verilog $::env(ECO_SYNTH)
link_design capella_ssd
source flow/scan_swap.tcl
source flow/eco_scan.tcl

set block [ord::get_db_block]

# SCAN FLOPS
set swapped [swap_scan_flops]
puts "swapped $swapped flops for their scan twins"

# CHAINS OF THE ROUTED TOP
# Every flop of the routed top's chains takes the same place in the same
# chain, so that the netlist update finds the scan paths as they are and
# keeps their hold cells and port buffers.
set chained [dict create]
set file [open $::env(ECO_CHAINS)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line chain names
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan chain $chain: $name of the routed top is not in the new netlist"
    }
    lappend flops $inst
    dict set chained $name $chain
  }
  stitch_chain $chain $flops
}
close $file

# NEW FLOPS
# Each new flop reads its own output on its scan input until the layout
# stage splices it into a chain beside it. A tie cell would be placed and
# routed only to be taken out again.
set added 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    [$inst findITerm SI] connect [pin_net $block [$inst findITerm QN]]
    incr added
  }
}
puts "new flops $added, left out of the chains"

write_verilog $::env(ECO_NETLIST)
