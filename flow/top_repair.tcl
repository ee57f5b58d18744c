# HOLD REPAIR
# Only ends that miss the margin are padded. Padding every end near it
# took 3,380 hold cells at global route for 224 failing ends (run
# top_aspect, G1), most of which the routed layout did not need.
# Hold repair may take the kit's delay cells, which the rule against
# fractional sizes bars elsewhere, since one of them does the work of several
# buffers. They are barred again for every other repair.
set top_delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]

proc repair_hold {margin} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  unset_dont_use $::top_delay_cells
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use $::top_delay_cells
  return [expr {[llength [$block getInsts]] - $before}]
}
