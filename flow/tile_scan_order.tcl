# The next scan input on a chain, searched from a net through buffers and
# the inverter pairs that repair puts in: the SI pin, or the pin that leads
# to a scan output port.
proc next_link {net} {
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
    if {[string match BUFx* $master] || [string match INVx* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [next_link [$output getNet]] kind found
          if {$kind eq "port"} {
            return [list port $iterm]
          }
          if {$kind eq "flop"} {
            return [list flop $found]
          }
        }
      }
    }
  }
  return [list none {}]
}

proc flop_output {inst} {
  [$inst findITerm QN] getNet
}

# Each chain is walked from its scan input, then ordered again so that the
# flops of one clock leaf follow each other, leaves in the order in which the
# chain first reaches them. A scan path inside one leaf shares its whole
# clock path and needs no hold cells.
proc order_scan_chains_by_leaf {chains} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set net $source
    while 1 {
      lassign [next_link $net] kind iterm
      if {$kind ne "flop"} {
        break
      }
      lappend flops [$iterm getInst]
      set net [flop_output [$iterm getInst]]
    }
    if {$kind ne "port"} {
      error "scan chain $chain ends after [llength $flops] flops without its output"
    }
    lassign [next_link $net] kind tail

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

    # Scan inputs move first, then the buffers that fed only them are taken out.
    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    set previous $first_net
    set left {}
    foreach inst $ordered {
      set serial [$inst findITerm SI]
      set old [$serial getNet]
      if {$old ne $previous} {
        $serial disconnect
        $serial connect $previous
        lappend left $old
      }
      set previous [flop_output $inst]
    }
    if {$tail eq ""} {
      set net [flop_output [lindex $flops end]]
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $previous
      }
      lappend left $net
    } elseif {[$tail getNet] ne $previous} {
      set old [$tail getNet]
      $tail disconnect
      $tail connect $previous
      lappend left $old
    }
    foreach net [lsort -unique $left] {
      remove_dangling $block $net
    }

    set count 0
    set net $source
    while 1 {
      lassign [next_link $net] kind iterm
      if {$kind ne "flop"} {
        break
      }
      incr count
      set net [flop_output [$iterm getInst]]
    }
    if {$kind ne "port" || $count != [llength $flops]} {
      error "scan chain $chain has $count of [llength $flops] flops after ordering"
    }
    puts "scan chain $chain: $count flops on [dict size $leaves] clock leaves"
  }
}
