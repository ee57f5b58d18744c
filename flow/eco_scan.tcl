source flow/top_scan_stitch.tcl

# The next link of a chain after a net, searched through the buffers,
# inverters and hold cells that repair put on the scan paths: the SI pin of a
# scan flop, or "port" where the net leads to a scan output.
proc chain_link {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $iterm]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set link [chain_link [$output getNet]]
        if {[lindex $link 0] ne "none"} {
          return $link
        }
      }
    }
  }
  return [list none {}]
}

# The flops of one chain, from its scan input to its scan output.
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    lassign [chain_link $net] kind iterm
    if {$kind ne "flop"} {
      break
    }
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  if {$kind ne "port"} {
    error "scan chain $chain ends after [llength $flops] flops without its output"
  }
  return $flops
}

# Puts new flops into a chain right after the given flop. The pin that read
# the flop's scan path reads the last new flop instead, so the hold cells on
# that path stay in front of the first new one, and the chain's port buffer
# stays at its port.
proc splice_flops {chain anchor flops} {
  set block [ord::get_db_block]
  lassign [chain_link [[$anchor findITerm QN] getNet]] kind reader
  if {$kind eq "port"} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set buffer [port_buffer [$port getNet]]
    if {$buffer eq ""} {
      set reader $port
    } else {
      set reader [lindex [lmap iterm [$buffer getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }] 0]
    }
  } elseif {$kind ne "flop"} {
    error "scan chain $chain breaks after [$anchor getName]"
  }
  set net [$reader getNet]
  $reader disconnect
  foreach flop $flops {
    set serial [$flop findITerm SI]
    if {[$serial getNet] ne "NULL"} {
      $serial disconnect
    }
    $serial connect $net
    set net [pin_net $block [$flop findITerm QN]]
  }
  $reader connect $net
}
