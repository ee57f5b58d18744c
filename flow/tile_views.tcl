set build build/ssd_tile
set corner $::env(VIEW_CORNER)

# ONE CORNER A SESSION
# With both corners loaded, the FF view would take the SS clock to output.
foreach library $::env([string toupper $corner]_LIBS) {
  read_liberty $library
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $build/views/ssd_tile.views.sdc
read_spef $build/final.spef

# INSERTION DELAY
set report [open $build/views/latency_$corner.rpt w]
puts $report [format "%s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk]]
close $report

# VIEWS
write_timing_model -library_name ssd_tile_$corner $build/views/ssd_tile_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/ssd_tile.lef
}
