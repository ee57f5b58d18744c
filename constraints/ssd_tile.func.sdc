# CORE CLOCK
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# BROADCAST BUS
set broadcast [get_ports {bx_*}]
set_input_delay {*}$outside -max $leaf_input $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# C LOAD BUS
set c_load [get_ports {cl_*}]
set_input_delay {*}$outside -max $leaf_input $c_load
set_input_delay {*}$outside -min 0 $c_load

# CONVERSION AND DRAIN
set drain_in [get_ports {cv_start dr_read dr_part[*]}]
set_input_delay {*}$outside -max $leaf_input $drain_in
set_input_delay {*}$outside -min 0 $drain_in
set_output_delay {*}$outside -max $leaf_output [get_ports {dr_data[*]}]
set_output_delay {*}$outside -min $leaf_output_hold [get_ports {dr_data[*]}]

# RESET AND STRAP
# tile_index is tied off at the top and never switches; it takes the leaf
# budget all the same, so that every input is held to one rule.
set reset_strap [get_ports {rst_n tile_index[*]}]
set_input_delay {*}$outside -max $leaf_input $reset_strap
set_input_delay {*}$outside -min 0 $reset_strap

# SCAN
# scan_en is left free here, so that shift paths get hold repair in the flow.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $leaf_input $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $leaf_output [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $leaf_output_hold [get_ports {scan_out[*]}]
