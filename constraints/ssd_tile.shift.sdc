# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SHIFT MODE
# Scan shift: every scan flop takes its scan input and every clock gate
# passes.
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
# Each output drives up to 150 um of the top's wire to a leaf register.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 25 [all_outputs]

# BUDGETS AT THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set leaf_input 250
set leaf_output 250
# The leaf register needs the outputs held about 7 ps past the edge.
set leaf_output_hold -10

# BROADCAST, C LOAD, DRAIN, RESET AND STRAP
set leaf_ports [get_ports {bx_* cl_* cv_start dr_read dr_part[*] rst_n tile_index[*]}]
set_input_delay {*}$outside -max $leaf_input $leaf_ports
set_input_delay {*}$outside -min 0 $leaf_ports
set_output_delay {*}$outside -max $leaf_output [get_ports {dr_data[*]}]
set_output_delay {*}$outside -min $leaf_output_hold [get_ports {dr_data[*]}]

# SCAN CHAINS
set_input_delay {*}$outside -max $leaf_input [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $leaf_output [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $leaf_output_hold [get_ports {scan_out[*]}]
