# FLOORPLAN
set top_utilization 0.62           ;# cells and tiles over the core less SRAMs, halos and keep-out
set top_utilization_tolerance 0.02
set top_aspect 1.6                 ;# width over height of the outline
set top_aspect_tolerance 0.02
set top_hold_buffers 2000          ;# BUFx2 cells counted into the cell area
set top_sram_cell fakeram7_256x256
set top_tile_cell ssd_tile
set top_sram_halo 2.0              ;# back, top and bottom; the pin side opens on its channel
set top_pin_channel 6.0
set top_sram_pin_gap 0.1           ;# rows stop this far from an SRAM's pin side
set top_root_width 15.0
set top_band_order {cw x b root b x ce}
set top_tile_halo 1.0
set top_tile_channel 12.0
set top_central_gap 48.0           ;# least width of a central gap; the pairs stand at the die edges
set top_band_channel 14.0          ;# least height between a tile row and the band
set top_south_channel_share 0.6    ;# of the height above the least two channels
set top_row_min_width 5.0
set top_keepout_size 40.0
set top_keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set top_keepout_guard 0.5
set top_keepout_row_guard 1.0      ;# rows stop this far from the keep-out
set top_apb_width 36.0             ;# west end of the south band channel

# PINS
set top_south_ports {clk rst_n op_* res_*}
set top_west_ports {apb_* scan_*}
set top_east_chains {8 9 10 11 12 13 14 15}   ;# scan chains of tiles 4 to 7, whose ports face them
set top_pin_layers {M4 M5}

# PLACEMENT
set top_place_density 0.70
set top_stream_units {u_ingress u_prescale u_writer u_drain}
set top_store_units {u_exp_store u_seq u_feeder}
set top_port_registers {u_writer\.g_port\\?\[[0-9]+\\?\]}  ;# names keep the escapes of the netlist
set top_port_depth 10.0            ;# south band channel strip under the macros for their port registers
set top_result_registers {u_drain\.res_t}
set top_result_depth 8.0           ;# strip along the south edge of the southern gap
set top_result_ports {res_*}       ;# their drivers join the result strip
set top_mouth_size 30.0            ;# upper corners of the southern gap
set top_mouth_density 30           ;# percent
set top_root_mouth_density 40      ;# percent, under the root column from the same height to the band

# SCAN
set top_scan_chains {16 17 18}     ;# clk; chains 0 to 15 run through the tiles
set top_apb_scan_chain 19

# ROUTING
set top_signal_layers M2-M7
set top_supply_layers {M8 M9}
set top_layer_adjustments {M2 0.25 M3 0.1 M4 0 M5 0 M6 0 M7 0}

set build build/capella_ssd
if {[info exists ::env(TOP_BUILD)]} {
  set build $::env(TOP_BUILD)
}
