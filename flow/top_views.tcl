source flow/top_settings.tcl
set corner $::env(VIEW_CORNER)

# ONE CORNER A SESSION
# With both corners loaded, the FF view would take the SS clock to output.
# The SRAM has one view, which both corners read, and each tile is read by
# its own view of this corner.
foreach library $::env([string toupper $corner]_LIBS) {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$top_sram_cell.lib
read_liberty [string map [list _ss.lib _$corner.lib] $::env(TILE_LIB)]
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $build/views/capella_ssd.views.sdc
read_spef $build/final.spef

# INSERTION DELAY
set report [open $build/views/latency_$corner.rpt w]
foreach clock {clk apb_clk} {
  puts $report [format "%s %-8s mean clock arrival %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}
close $report

# VIEWS
write_timing_model -library_name capella_ssd_$corner $build/views/capella_ssd_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/capella_ssd.lef
}
