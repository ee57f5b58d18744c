set build build/ssd_tile

source flow/libraries.tcl
read_db $build/pdn.odb
read_sdc $::env(TILE_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source flow/scan_stitch.tcl
source flow/timing_report.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(TILE_PLACE_DENSITY)

# SCAN CHAINS
stitch_scan_chains 2

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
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
timing_report $build/reports place

write_db $build/place.odb
write_def $build/place.def
