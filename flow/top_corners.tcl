# Setup is repaired at SS and hold at FF, in one session. The SRAM has a
# single view, which both corners read.
define_corners ss ff
foreach library $::env(SS_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(FF_LIBS) {
  read_liberty -corner ff $library
}
set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
read_liberty -corner ss $sram_lib
read_liberty -corner ff $sram_lib
read_liberty -corner ss $::env(TILE_LIB)
read_liberty -corner ff [string map {_ss.lib _ff.lib} $::env(TILE_LIB)]

source flow/top_settings.tcl
set build build/capella_ssd
if {[info exists ::env(TOP_BUILD)]} {
  set build $::env(TOP_BUILD)
}
