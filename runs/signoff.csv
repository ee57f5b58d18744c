name,figure,value
capella_ssd,bench_segment_cycles,33895
capella_ssd,cell_area_um2,14966.6
capella_ssd,core_area_um2,150474
capella_ssd,die_area_um2,150474
capella_ssd,excepted_endpoints,344
capella_ssd,exceptions,14
capella_ssd,hold_slack_ns,0.004131
capella_ssd,max_delays_ns,11.452
capella_ssd,period_ns,0.952
capella_ssd,power_mw,184.19
capella_ssd,setup_slack_ns,0.022553
capella_ssd,synth_cells,67398
capella_ssd,timed_endpoints,108202
capella_ssd,wire_length_um,2.31658e+06
capella_ssd_busy,bench_segment_cycles,33895
capella_ssd_busy,cell_area_um2,15030.3
capella_ssd_busy,core_area_um2,150474
capella_ssd_busy,die_area_um2,150474
capella_ssd_busy,excepted_endpoints,472
capella_ssd_busy,exceptions,14
capella_ssd_busy,hold_slack_ns,0.004134
capella_ssd_busy,max_delays_ns,11.452
capella_ssd_busy,period_ns,0.952
capella_ssd_busy,power_mw,184.19
capella_ssd_busy,setup_slack_ns,0.020763
capella_ssd_busy,synth_cells,67742
capella_ssd_busy,timed_endpoints,108596
capella_ssd_busy,wire_length_um,2.32304e+06
capella_ssd_eco,bench_segment_cycles,33895
capella_ssd_eco,cell_area_um2,15029.4
capella_ssd_eco,core_area_um2,150474
capella_ssd_eco,die_area_um2,150474
capella_ssd_eco,excepted_endpoints,472
capella_ssd_eco,exceptions,14
capella_ssd_eco,hold_slack_ns,0.004134
capella_ssd_eco,max_delays_ns,11.452
capella_ssd_eco,period_ns,0.952
capella_ssd_eco,power_mw,184.189
capella_ssd_eco,setup_slack_ns,0.021365
capella_ssd_eco,synth_cells,67735
capella_ssd_eco,timed_endpoints,108592
capella_ssd_eco,wire_length_um,2.32294e+06
ssd_tile,bench_segment_cycles,33895
ssd_tile,cell_area_um2,4865.43
ssd_tile,core_area_um2,6604.81
ssd_tile,die_area_um2,7050.96
ssd_tile,excepted_endpoints,0
ssd_tile,exceptions,1
ssd_tile,hold_slack_ns,0.008009
ssd_tile,period_ns,0.952
ssd_tile,power_mw,10.5904
ssd_tile,setup_slack_ns,0.04628
ssd_tile,synth_cells,23492
ssd_tile,timed_endpoints,37269
ssd_tile,wire_length_um,132523
