source flow/libraries.tcl
source flow/top_settings.tcl

read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$top_sram_cell.lib
if {[file exists $::env(TILE_LIB)]} {
  read_liberty $::env(TILE_LIB)
}
