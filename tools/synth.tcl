lassign $argv top sdc netlist reports
set sources [lrange $argv 4 end]

set_thread_count 4

foreach library [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [concat $::env(DONT_USE) $::env(SYNTH_DONT_USE)]

# REGISTERS AS WRITTEN
# Constant and equal registers stay, and none holds its complement, so that
# the RTL check and the equivalence check pair every register by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach module $::env(BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes $sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 5% past the layout's late derate, for what placement loses.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# The stages only guide the equivalence check and leave the netlist as it is.
set stages {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  file delete -force $::env(SYNTH_STAGES)
  file mkdir $::env(SYNTH_STAGES)
  set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize {*}$stages
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
write_netlist $netlist
