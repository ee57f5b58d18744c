# FLOORPLAN
set top_utilization 0.62           ;# cells and tiles over the core less SRAMs, halos and keep-out
set top_utilization_tolerance 0.02
set top_hold_buffers 2000          ;# BUFx2 cells counted into the cell area
set top_sram_cell fakeram7_256x256
set top_tile_cell ssd_tile
set top_sram_halo 2.0              ;# back, top and bottom; the pin side opens on its channel
set top_pin_channel 6.0
set top_root_width 15.0
set top_band_order {cw x b root b x ce}
set top_tile_halo 1.0
set top_tile_channel 12.0
set top_central_gap 48.0
set top_band_channel 14.0          ;# least height between a tile row and the band
set top_south_strip 12.0           ;# least height below the south tiles
set top_row_min_width 5.0
set top_keepout_size 40.0
set top_keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set top_keepout_guard 0.5

# PINS
set top_south_ports {clk rst_n op_* res_*}
set top_west_ports {apb_* scan_*}
set top_pin_layers {M4 M5}

# PLACEMENT
set top_place_density 0.70
set top_gap_density 40             ;# percent, in the two central gaps

# ROUTING
set top_signal_layers M2-M7
set top_supply_layers {M8 M9}
