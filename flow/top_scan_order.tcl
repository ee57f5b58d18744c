source flow/tile_scan_order.tcl
source flow/top_scan_stitch.tcl

# The top's own chains ordered by clock leaf, as in the tile. The first
# stage of a synchronizer still never ends a chain.
proc order_top_chains_by_leaf {chains} {
  set block [ord::get_db_block]
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
      lassign [next_link $net] kind iterm
      if {$kind ne "flop"} {
        break
      }
      lappend flops [$iterm getInst]
      set net [flop_output [$iterm getInst]]
    }
    if {$kind ne "port"} {
      puts "scan chain $chain: left as stitched, its walk stops after [llength $flops] flops"
      continue
    }
    set leaves [dict create]
    set keyed {}
    set index 0
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $leaves $leaf]} {
        dict set leaves $leaf [dict size $leaves]
      }
      lappend keyed [list [dict get $leaves $leaf] $index $inst]
      incr index
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    set old [lmap inst $flops {[$inst findITerm SI] getNet}]
    stitch_chain $chain [move_first_stages $ordered]
    foreach net [lsort -unique $old] {
      remove_dangling $block $net
    }
    puts "scan chain $chain: [llength $flops] flops on [dict size $leaves] clock leaves"
  }
}
