source flow/top_libraries.tcl
read_db $build/pdn.odb
read_sdc $::env(TOP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $top_signal_layers
source $::env(PNR_TOP_HOOKS)
source flow/top_scan_stitch.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The cells that a net feeds, through logic, up to and including the first
# registers.
proc cone_to_registers {nets {depth 4}} {
  set cells [dict create]
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $cells $inst]} {
          continue
        }
        dict set cells $inst 1
        if {[$master isSequential]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $cells]
}

proc output_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# The SRAMs that a net reaches through logic, within a few cells.
proc cone_to_srams {nets {depth 3}} {
  set srams [dict create]
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[$master getName] eq $::top_sram_cell} {
          dict set srams $inst 1
          continue
        }
        if {[$master isBlock] || [$master isSequential]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $srams]
}

# Buffers of the scan enable tree, its depth and its largest fanout.
proc scan_enable_report {file} {
  set nets [list [[$::block findBTerm scan_en] getNet]]
  set buffers 0
  set depth 0
  set widest 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next] > 0} {
      incr depth
    }
    set nets $next
  }
  set report [open $file w]
  puts $report "scan_en tree: $buffers buffers and inverters in $depth levels, largest fanout $widest"
  close $report
}

# The groups whose registers a cell's outputs reach through logic: "*" for
# a register outside every group, a block or a port. A result port counts
# as the result strip, so that the inverters between the result registers
# and their ports stand beside both.
proc load_groups {inst} {
  if {[info exists ::load_groups($inst)]} {
    return $::load_groups($inst)
  }
  set ::load_groups($inst) {}
  set groups {}
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      set result 0
      foreach pattern $::top_result_ports {
        set result [expr {$result || [string match $pattern $name]}]
      }
      if {$result && [$::block findGroup result] ne "NULL"} {
        lappend groups result
      } else {
        lappend groups *
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        lappend groups *
      } elseif {[$master isSequential]} {
        set group [$load getGroup]
        lappend groups [expr {$group eq "NULL" ? "*" : [$group getName]}]
      } else {
        lappend groups {*}[load_groups $load]
      }
    }
  }
  set ::load_groups($inst) [lsort -unique $groups]
  return $::load_groups($inst)
}

# Logic that feeds the registers of one group alone joins that group, since
# the placer keeps every other cell out of the group's boxes.
proc add_group_logic {} {
  set added [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set groups [load_groups $inst]
    if {[llength $groups] == 1 && $groups ne "*"} {
      [$::block findGroup $groups] addInst $inst
      dict incr added $groups
    }
  }
  dict for {name count} $added {
    puts "group $name: $count cells of logic"
  }
}

proc fence {name type box insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $insts {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  puts "fence $name: $count cells"
}

# PIN CHANNELS
# Each pair's channel holds its pair registers and their slice select, and
# nothing else. Holding registers and hold buffers stay out. The fence
# reaches over the halo rows at both ends of the channel, which would
# otherwise be free pockets at its mouths: repair and clock buffers packed
# them and drew the worst static drop of the die there (whole sign-off run
# 2, run top_route F).
set halo [expr {round($top_sram_halo * $dbu)}]
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $top_sram_cell} {
    dict set srams [[$inst getBBox] xMin] $inst
  }
}
set ordered [lmap x [lsort -real [dict keys $srams]] {dict get $srams $x}]
set pair_registers {}
foreach {west east} $ordered {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set cells [cone_to_registers [output_nets [list $west $east]]]
  set name channel_[regsub {.*sram_([a-z]+[0-9]).*} [$west getName] {\1}]
  fence $name EXCLUSIVE [list [$west_box xMax] [expr {[$west_box yMin] - $halo}] [$east_box xMin] \
    [expr {[$west_box yMax] + $halo}]] $cells
  if {[string match {*sram_[bx]*} [$west getName]]} {
    lappend pair_registers {*}$cells
  }
}

# ROOT
# The registers behind the B and X pair registers sit between the two B
# pairs, alone, since every path between the pairs and the leaves passes
# through this column.
set root_west [dict get $srams [lindex [lsort -real [dict keys $srams]] 5]]
set root_east [dict get $srams [lindex [lsort -real [dict keys $srams]] 6]]
set pair_outputs {}
foreach inst $pair_registers {
  if {[[$inst getMaster] isSequential]} {
    lappend pair_outputs {*}[output_nets [list $inst]]
  }
}
set root [lmap inst [cone_to_registers $pair_outputs] {
  expr {$inst in $pair_registers ? [continue] : $inst}
}]
# The fence takes top_root_width in the middle of the column; what the
# outline adds to the column stays open on both sides of it, for the wires
# and buffers between the two band channels.
set root_middle [expr {([[$root_west getBBox] xMax] + [[$root_east getBBox] xMin]) / 2}]
set root_half [expr {round($top_root_width / 2 * $dbu)}]
fence root EXCLUSIVE [list [expr {$root_middle - $root_half}] [expr {[[$root_west getBBox] yMin] - $halo}] \
  [expr {$root_middle + $root_half}] [expr {[[$root_east getBBox] yMax] + $halo}]] $root

# PORT REGISTERS
# Each SRAM's own write and address registers stand in a strip of the south
# band channel right under the macro, outside its pin channel.
set band_south [[$root_west getBBox] yMin]
set band_north [[$root_west getBBox] yMax]
set port_depth [expr {round($top_port_depth * $dbu)}]
set port_top [expr {$band_south - $halo}]
set port_bottom [expr {$port_top - $port_depth}]
set port_groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^$top_port_registers\\." [$inst getName]]} {
    continue
  }
  set reached [cone_to_srams [output_nets [list $inst]]]
  if {[llength $reached] > 0} {
    dict lappend port_groups [[lindex $reached 0] getName] $inst
  }
}
dict for {name insts} $port_groups {
  set box [[$block findInst $name] getBBox]
  fence port_[regsub {.*sram_([a-z]+[0-9]).*} $name {\1}] INCLUSIVE \
    [list [expr {[$box xMin] - $halo}] $port_bottom [expr {[$box xMax] + $halo}] $port_top] $insts
}
if {[dict size $port_groups] == 0} {
  set port_bottom $port_top
}

# LEAVES
# Leaf p drives tiles 2p and 2p+1 and stands in the band channel beside them,
# one tile wide over the middle of the pair, so that its nets run out to the
# two tiles in both directions. Fenced over the whole pair, the registers
# crowd the inner end of the channel, towards the root.
set tile_halo [expr {round($top_tile_halo * $dbu)}]
for {set pair 0} {$pair < 4} {incr pair} {
  set first [$block findInst u_tile[expr {2 * $pair}]]
  set second [$block findInst u_tile[expr {2 * $pair + 1}]]
  set middle [expr {([[$first getBBox] xMin] + [[$second getBBox] xMax]) / 2}]
  set reach [expr {[[$first getBBox] getDX] / 2}]
  set x1 [expr {$middle - $reach}]
  set x2 [expr {$middle + $reach}]
  if {[[$first getBBox] yMin] > $band_north} {
    set box [list $x1 [expr {$band_north + $halo}] $x2 [expr {[[$first getBBox] yMin] - $tile_halo}]]
  } else {
    set box [list $x1 [expr {[[$first getBBox] yMax] + $tile_halo}] $x2 $port_bottom]
  }
  set leaf {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_leaf$pair\[./\]" [$inst getName]]} {
      lappend leaf $inst
    }
  }
  fence leaf$pair INCLUSIVE $box $leaf
}

# CENTRAL GAPS
# The southern gap holds the operand path from the stream ports to the
# write registers, and the drain beside the result ports. The northern one
# holds the row exponent store, the sequencer and the rest of the feeder
# under the keep-out, next to the root column.
proc gap_box {row} {
  set die [$::block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set west_edge [$die xMin]
  set east_edge [$die xMax]
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $::top_tile_cell || ([$box yMin] > $::band_north) != ($row eq "north")} {
      continue
    }
    if {[$box xMax] < $centre} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
  return [list [expr {$west_edge + $::tile_halo}] [expr {$east_edge - $::tile_halo}]]
}

proc unit_registers {units} {
  set insts {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $units [lindex [split $name .] 0]] >= 0 && ![regexp "^$::top_port_registers\\." $name]} {
      lappend insts $inst
    }
  }
  return $insts
}

# The result registers take a strip along the south edge of the gap, under
# the result ports, so that no long wire follows them. The rest of the
# stream units stand above it.
lassign [gap_box south] x1 x2
set south_edge [[$block getDieArea] yMin]
set result_top [expr {$south_edge + round($top_result_depth * $dbu)}]
set result_registers [lmap inst [$block getInsts] {
  expr {[regexp "^$top_result_registers" [$inst getName]] ? $inst : [continue]}
}]
fence result INCLUSIVE [list $x1 $south_edge $x2 $result_top] $result_registers
fence stream INCLUSIVE [list $x1 $result_top $x2 $port_bottom] [unit_registers $top_stream_units]

lassign [gap_box north] x1 x2
set keepout_bottom [expr {[[$block getDieArea] yMax] - round($top_keepout_size * $dbu)}]
fence store INCLUSIVE [list $x1 [expr {$band_north + $halo}] $x2 $keepout_bottom] [unit_registers $top_store_units]

add_group_logic

# GAP MOUTHS
# The east-west wires between the southern gap and the band channel all
# turn at the gap's two upper corners, where the router overflowed on M2,
# so the cells there are thinned out during global placement, in boxes
# top_mouth_size wide from that height under the tiles' top edge up to the
# port strips.
lassign [gap_box south] x1 x2
set mouth [expr {round($top_mouth_size * $dbu)}]
set tile_top [[[$block findInst u_tile3] getBBox] yMax]
foreach {left right} [list $x1 [expr {$x1 + $mouth}] [expr {$x2 - $mouth}] $x2] {
  create_blockage -region [lmap value [list $left [expr {$tile_top - $mouth}] $right $port_bottom] {
    expr {double($value) / $dbu}
  }] -max_density $top_mouth_density
}

# Under the root column the writer's beat and C stage registers fan out
# east and west right where the wires between the root, the north gap and
# the stream gap pass north and south, and detailed routing left 23 of its
# 30 markers there (run top_aspect, G1).
set root_box [list [expr {[[$root_west getBBox] xMax] + $halo}] [expr {$tile_top - $mouth}] \
  [expr {[[$root_east getBBox] xMin] - $halo}] [expr {$band_south - $halo}]]
create_blockage -region [lmap value $root_box {expr {double($value) / $dbu}}] \
  -max_density $top_root_mouth_density

# GLOBAL PLACEMENT
# The netlist is left as it is here: repair buffers join no group, and the
# placer would push every buffer of a fenced net out of its boxes. The
# placer runs on eight threads, pinned, so that runs repeat.
set_thread_count 8
global_placement -timing_driven -routability_driven -density $top_place_density \
  -keep_resize_below_overflow 0
set_thread_count 4

# The density caps served the placer alone. Taps under them would fail the
# placement check, so they go now.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# The gaps, leaves, port registers and APB served the placer alone. Only the
# pin channels and the root column stay fenced, so that no repair or hold
# buffer lands there.
foreach region [$block getRegions] {
  if {[regexp {^(channel_|root$)} [$region getName]]} {
    continue
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
stitch_top_chains $top_scan_chains $top_apb_scan_chain

# PINS
source flow/top_pins.tcl

# PORT BUFFERS
# Every port meets a buffer of its own, placed at the pin. Sign-off's
# electrical check found 22 ports into logic and 7 into tile pins with
# none (run top_route, D), where repair had buffered the other 859.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# REPAIR
# Slew and load keep a fifth of their limits in hand for the detours of
# routing, since the long nets between the gaps, the leaves and the port
# strips are sized here on estimates.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# The scaler's product stage is about 900 ps of logic with little wire, so
# repair aims 20 ps past the clock to land on it.
repair_timing -setup -setup_margin 20

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring

# Legalization moves the buffers that repair put into the pin channels and
# the root column out of them, some far, so setup is repaired once more.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
detailed_placement
check_placement -verbose

# BAND-EDGE PAIRS
# Drawn here, after placement and before the first route. The placer reads
# the routing room of every layer, and at the grid stage the pairs' M6
# tracks in the band channels moved it to a draw that did not route (run
# top_grid H1). The ECO stage added them to the routed layout instead and
# then routed about 1,900 nets again (run top_grid E4).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
set top_grid_edge_pairs 1
source flow/top_grid.tcl
pdngen -ripup
pdngen
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/place_pdn_$net.rpt
}

# REPORTS
estimate_parasitics -placement
source flow/timing_report.tcl
timing_report $build/reports place
scan_enable_report $build/reports/place.scan_en.rpt

write_db $build/place.odb
write_def $build/place.def
