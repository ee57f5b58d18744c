name,figure,value
ssd_tile,verdict,PASS
ssd_tile,all_levels_cells,23489
ssd_tile,bench_max_segment_cycles,33895
ssd_tile,bench_min_segment_cycles,33895
ssd_tile,bench_segment_cycles,33895
ssd_tile,branches_percent,100
ssd_tile,cell_area_um2,4865.43
ssd_tile,clock_arrival_clk_func_FF_ns,0.0975362
ssd_tile,clock_arrival_clk_func_SS_ns,0.16511
ssd_tile,clock_arrival_clk_func_TT_ns,0.121727
ssd_tile,clock_arrival_clk_shift_FF_ns,0.0975362
ssd_tile,clock_arrival_clk_shift_SS_ns,0.16511
ssd_tile,clock_arrival_clk_shift_TT_ns,0.121727
ssd_tile,clock_latency_ns,0.16511
ssd_tile,clock_power_mw,1.87321
ssd_tile,clock_skew_ns,0.020065
ssd_tile,clock_slew_ps,33.936
ssd_tile,combinational_power_mw,4.17319
ssd_tile,control_mutants_percent,80
ssd_tile,core_area_um2,6604.81
ssd_tile,core_height_um,81.27
ssd_tile,core_width_um,81.27
ssd_tile,crossings,0
ssd_tile,die_area_um2,7050.96
ssd_tile,die_height_um,83.97
ssd_tile,die_width_um,83.97
ssd_tile,drc_stock_markers,16644
ssd_tile,drc_violations,0
ssd_tile,excepted_endpoints,0
ssd_tile,exceptions,1
ssd_tile,hold_slack_func_FF_ns,0.008009
ssd_tile,hold_slack_func_SS_ns,0.029338
ssd_tile,hold_slack_func_TT_ns,0.015981
ssd_tile,hold_slack_ns,0.008009
ssd_tile,hold_slack_shift_FF_ns,0.008009
ssd_tile,hold_slack_shift_SS_ns,0.029338
ssd_tile,hold_slack_shift_TT_ns,0.015981
ssd_tile,internal_power_mw,6.5097
ssd_tile,ir_drop_mv,2.07
ssd_tile,ir_drop_pct,0.295714
ssd_tile,leakage_power_mw,0.0288562
ssd_tile,lines_percent,100
ssd_tile,logic_cells,23489
ssd_tile,macro_area_um2,0
ssd_tile,macro_power_mw,0
ssd_tile,mutants_percent,90
ssd_tile,pad_power_mw,0
ssd_tile,period_clk_ns,0.952
ssd_tile,period_ns,0.952
ssd_tile,placed_cells,27284
ssd_tile,port_skew_ns,0.0101405
ssd_tile,power_mw,10.5904
ssd_tile,registers,7361
ssd_tile,router_violations,0
ssd_tile,rtl_simulation_s,16.82
ssd_tile,sequential_power_mw,4.54398
ssd_tile,setup_slack_func_FF_ns,0.395122
ssd_tile,setup_slack_func_SS_ns,0.04628
ssd_tile,setup_slack_func_TT_ns,0.309963
ssd_tile,setup_slack_ns,0.04628
ssd_tile,setup_slack_shift_FF_ns,9.50125
ssd_tile,setup_slack_shift_SS_ns,9.09428
ssd_tile,setup_slack_shift_TT_ns,9.35796
ssd_tile,switching_power_mw,4.05182
ssd_tile,synth_cells,23492
ssd_tile,timed_endpoints,37269
ssd_tile,utilisation_pct,74.1312
ssd_tile,vias,269968
ssd_tile,wire_capacitance_FF_pf,19.7398
ssd_tile,wire_capacitance_SS_pf,19.7398
ssd_tile,wire_capacitance_TT_pf,19.7398
ssd_tile,wire_length_M1_um,0
ssd_tile,wire_length_M2_um,22947.1
ssd_tile,wire_length_M3_um,42649.4
ssd_tile,wire_length_M4_um,30337.3
ssd_tile,wire_length_M5_um,25708.9
ssd_tile,wire_length_M6_um,10880
ssd_tile,wire_length_M7_um,0
ssd_tile,wire_length_M8_um,0
ssd_tile,wire_length_M9_um,0
ssd_tile,wire_length_Pad_um,0
ssd_tile,wire_length_um,132523
ssd_tile,workload_energy_nj,1040.13
ssd_tile,workload_ns,98214.5
