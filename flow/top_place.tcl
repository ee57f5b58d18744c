set build build/capella_ssd

source flow/top_libraries.tcl
read_db $build/pdn.odb
read_sdc $::env(TOP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $top_signal_layers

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

proc fence {name type box insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "fence $name: [llength $insts] cells"
}

# PIN CHANNELS
# Each pair's channel holds its pair registers and their slice select, and
# nothing else. Holding registers and hold buffers stay out.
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
  fence $name EXCLUSIVE [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]] $cells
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
set halo [expr {round($top_sram_halo * $dbu)}]
fence root EXCLUSIVE [list [expr {[[$root_west getBBox] xMax] + $halo}] [[$root_west getBBox] yMin] \
  [expr {[[$root_east getBBox] xMin] - $halo}] [[$root_east getBBox] yMax]] $root

# LEAVES
# Leaf p drives tiles 2p and 2p+1 and stands in the band channel beside them,
# one tile wide over the middle of the pair, so that its nets run out to the
# two tiles in both directions. Fenced over the whole pair, the registers
# crowd the inner end of the channel, towards the root.
set band_south [[$root_west getBBox] yMin]
set band_north [[$root_west getBBox] yMax]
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
    set box [list $x1 [expr {[[$first getBBox] yMax] + $tile_halo}] $x2 [expr {$band_south - $halo}]]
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
# Every wire between the south strip and the band that does not climb over
# a tile on M7 passes the southern central gap, so both gaps are kept thin.
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set gaps {}
foreach row {south north} {
  set west_edge 0
  set east_edge [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $top_tile_cell || ([$box yMin] > $band_north) != ($row eq "north")} {
      continue
    }
    if {[$box xMax] < $centre} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    set row_box [list [$box yMin] [$box yMax]]
  }
  lassign $row_box y1 y2
  dict set gaps $row [list $west_edge $y1 $east_edge $y2]
  create_blockage -region [lmap value [dict get $gaps $row] {expr {double($value) / $dbu}}] \
    -max_density $top_gap_density
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $top_place_density

# The density caps served the placer alone. Taps under them would fail the
# placement check, so they go now.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# PINS
source flow/top_pins.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/timing_report.tcl
timing_report $build/reports place

write_db $build/place.odb
write_def $build/place.def
