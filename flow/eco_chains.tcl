source flow/top_settings.tcl
source flow/eco_scan.tcl
read_db $::env(ECO_BASE)/final.odb

# CHAIN ORDER OF THE ROUTED TOP
# One line a chain: its number and its flops from the scan input on.
set file [open $::env(ECO_CHAINS) w]
foreach chain [concat $top_scan_chains $top_apb_scan_chain] {
  set flops [chain_flops $chain]
  puts $file [list $chain [lmap inst $flops {$inst getName}]]
  puts "scan chain $chain: [llength $flops] flops"
}
close $file
