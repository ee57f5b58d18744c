source flow/scan_stitch.tcl

# Scan flops in serpentine order: bands of ten rows from the north edge,
# back and forth across the box that they cover.
proc serpentine {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {10 * 0.27 * $dbu}]
  set north [[[ord::get_db_block] getCoreArea] yMax]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(($north - $y) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# The first stage of a synchronizer never ends a chain, since its output
# would then leave the block unsynchronized.
proc move_first_stages {ordered} {
  set last [expr {[llength $ordered] - 1}]
  while {$last > 0 && [regexp {sync\.stage1\$} [[lindex $ordered $last] getName]]} {
    set ordered [lreplace $ordered $last-1 $last [lindex $ordered $last] [lindex $ordered $last-1]]
    incr last -1
  }
  return $ordered
}

proc stitch_chain {chain ordered} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }
  foreach inst $ordered {
    set serial [$inst findITerm SI]
    if {[$serial getNet] ne "NULL"} {
      $serial disconnect
    }
    $serial connect $source
    set source [pin_net $block [$inst findITerm QN]]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  set buffer [port_buffer $tied]
  if {$buffer ne ""} {
    # A chain stitched again keeps the buffer at its output port: the new
    # last flop drives the buffer, not the port.
    set input [lindex [lmap iterm [$buffer getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set old [$input getNet]
    $input disconnect
    $input connect $source
    remove_dangling $block $old
  } else {
    $scan_out disconnect
    $scan_out connect $source
    remove_dangling $block $tied
  }
  puts "scan chain $chain: [llength $ordered] flops"
}

# The buffer that drives a port's net and nothing else on it, or "".
proc port_buffer {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# The top's own chains: the core's scan flops in strips from west to east,
# one chain a strip, and the APB domain's in a chain of its own. Flops with
# an asynchronous reset have no scan twin and stay out.
proc stitch_top_chains {core_chains apb_chain} {
  set block [ord::get_db_block]
  foreach clock {clk apb_clk} {
    set flops($clock) {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops($clock) $inst
      }
    }
  }

  set by_x [lmap entry [lsort -integer -index 0 [lmap inst $flops(clk) {
    list [lindex [$inst getLocation] 0] $inst
  }]] {lindex $entry 1}]
  set share [expr {int(ceil(double([llength $by_x]) / [llength $core_chains]))}]
  set index 0
  foreach chain $core_chains {
    set strip [lrange $by_x [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    stitch_chain $chain [move_first_stages [serpentine $strip]]
    incr index
  }
  stitch_chain $apb_chain [move_first_stages [serpentine $flops(apb_clk)]]
}
