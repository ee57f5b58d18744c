# CLOCKS
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# The tile's flow writes SS and FF views only, and sign-off's typical corner
# reads the SS one, so the tile takes the 10% of a typical-only view too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */ssd_tile]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */ssd_tile]

# PORT DRIVERS AND LOADS
# Outputs see about 50 um of wire and a register of the cluster's network port.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# BUDGETS AT THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# OPERAND STREAM
set operand_in [get_ports {op_tvalid op_tdata[*] op_tuser[*] op_tlast}]
set_input_delay {*}$core_outside -max 430 $operand_in
set_input_delay {*}$core_outside -min 0 $operand_in
set_output_delay {*}$core_outside -max 380 [get_ports op_tready]
set_output_delay {*}$core_outside -min 0 [get_ports op_tready]

# RESULT STREAM
set result_out [get_ports {res_tvalid res_tdata[*] res_tuser[*] res_tlast}]
set_input_delay {*}$core_outside -max 430 [get_ports res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports res_tready]
set_output_delay {*}$core_outside -max 380 $result_out
set_output_delay {*}$core_outside -min 0 $result_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4500 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# RESETS
# Both resets are asserted asynchronously and released through a reset
# synchronizer. The zero delay only gives each pin its clock, at the clock's
# ideal edge, so that the bound below limits the wire to the synchronizer
# and not the tree's latency as well.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]

# An asynchronous reset pin has no hold relation to either clock; its
# delay to the synchronizer is bounded instead.
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# CLOCK CROSSINGS
# clk and apb_clk are asynchronous. Every crossing goes through a sync_bit
# or a handshake whose data are held, so each path is bounded by one core
# period and has no hold relation.
set_max_delay -ignore_clock_latency 952 -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Same reason, towards the core.
set_max_delay -ignore_clock_latency 952 -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# SCAN
# scan_en is low throughout functional mode and changes only with the shift
# clock at 100 MHz. It takes a nominal 100 ps outside, and its paths into the
# APB registers are bounded as crossings.
set_input_delay {*}$core_outside -max 100 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Sign-off holds scan_en at 0 in this mode. The layout's stages leave it free,
# so that shift paths get hold repair, but do not time its setup, which
# sign-off does not time either.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# Scan data moves only in shift mode, whose own constraints time it at
# 100 MHz, so here the ports take the same nominal 100 ps. Chain 19 holds the
# APB registers and the other chains the core's.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$apb_outside -max 100 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_outside -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[19]}]
