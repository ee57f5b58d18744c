source flow/checks/sta_checks.tcl
require_inputs {HANDOFF_DIR HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER TECH_LEF CELL_LEFS SRAM_LIB SRAM_LEF} {}
set handoff $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {$level ni {ssd_tile capella_ssd} || $corner ni {ss ff}} {
  error "no hand-off timing for $level at corner $corner"
}

# LIBRARIES AND ABSTRACTS OF THE CORNER
# The top reads the tile by its own view of this corner, as the views are written.
set libraries $::env([string toupper $corner]_LIBS)
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS)]
if {$level eq "capella_ssd"} {
  lappend libraries $::env(SRAM_LIB) $handoff/ssd_tile_$corner.lib
  lappend lefs $::env(SRAM_LEF) $handoff/ssd_tile.lef
}
set netlist $handoff/$level.v
set parasitics $handoff/${level}_$corner.spef
require_inputs {} [concat $libraries $lefs $netlist $parasitics]

foreach library $libraries {
  read_liberty $library
}
foreach lef $lefs {
  read_lef $lef
}

# ROUTED NETLIST AND PARASITICS
# The parasitics are read before the constraints, so that budgets which
# count from the clock tree see the wired tree.
read_verilog $netlist
link_design $level
if {$level eq "capella_ssd"} {
  foreach master {ssd_tile fakeram7_256x256} {
    set instances [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $instances]} {
      error "no instance of $master in $netlist"
    }
    foreach instance $instances {
      if {[get_property $instance liberty_cell] in {"" NULL}} {
        error "[get_full_name $instance] has no timing model"
      }
    }
  }
}
read_spef $parasitics
require_parasitics
