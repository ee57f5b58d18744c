# The net on a pin, made and named after the pin if there is none.
proc pin_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Chains by place: the scan flops are split at the median x into a west
# and an east chain, each ordered in bands of ten rows from the north edge,
# where the scan pins are, going back and forth across its half.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {10 * 0.27 * $dbu}]
  set north [[$block getCoreArea] yMax]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set share [expr {int(ceil(double([llength $flops]) / $chains))}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    set keyed {}
    foreach flop $members {
      lassign $flop x y inst
      set row [expr {int(($north - $y) / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set ordered [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]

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
    $scan_out disconnect
    $scan_out connect $source
    remove_dangling $block $tied
    puts "scan chain $chain: [llength $ordered] flops"
  }
}

# Tie cells and buffers left driving a net that nothing reads go, with the
# net, back to the first cell that still has a reader.
proc remove_dangling {block net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr readers
      }
    }
    if {$readers > 0 || [llength $drivers] != 1} {
      return
    }
    set inst [[lindex $drivers 0] getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}
