# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# SHIFT MODE
# Scan shift: every scan flop takes its scan input and every clock gate
# passes.
set_case_analysis 1 [get_ports scan_en]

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

# STREAMS
set stream_in [get_ports {op_tvalid op_tdata[*] op_tuser[*] op_tlast res_tready}]
set stream_out [get_ports {op_tready res_tvalid res_tdata[*] res_tuser[*] res_tlast}]
set_input_delay {*}$core_outside -max 430 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 380 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out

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
# ideal edge, as in the functional mode, so that the bound below limits the
# wire to the synchronizer and not the tree's latency as well.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]

# An asynchronous reset pin has no hold relation to either clock; its
# delay to the synchronizer is bounded instead.
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# CLOCK CROSSINGS
# clk and apb_clk are asynchronous, and no chain mixes them. Functional
# crossings keep the bound of one period and have no hold relation.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Same reason, towards the core.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# SCAN CHAINS
# Chain 19 holds the APB registers and the other chains the core's.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 430 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 380 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$apb_outside -max 4500 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_outside -max 4500 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[19]}]
