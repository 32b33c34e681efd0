name,figure,value
frlt_lane,bench_line_gbps,96
frlt_lane,bench_payload_gbps,93
frlt_lane,cell_area_um2,1802.7
frlt_lane,core_area_um2,2993.92
frlt_lane,die_area_um2,3235.83
frlt_lane,excepted_endpoints,772
frlt_lane,exceptions,22
frlt_lane,hold_slack_ns,0.013685
frlt_lane,max_delays_ns,2.8889
frlt_lane,period_ns,0.8889
frlt_lane,power_mw,4.00678
frlt_lane,setup_slack_ns,0.015201
frlt_lane,synth_cells,12657
frlt_lane,timed_endpoints,5494
frlt_lane,wire_length_um,51375.2
frlt_top,bench_line_gbps,96
frlt_top,bench_payload_gbps,93
frlt_top,cell_area_um2,5185.58
frlt_top,core_area_um2,35594
frlt_top,die_area_um2,36542.6
frlt_top,excepted_endpoints,176
frlt_top,exceptions,20
frlt_top,hold_slack_ns,0.005071
frlt_top,max_delays_ns,9.4778
frlt_top,period_ns,0.8889
frlt_top,power_mw,74.1765
frlt_top,setup_slack_ns,0.006996
frlt_top,synth_cells,21920
frlt_top,timed_endpoints,26434
frlt_top,wire_length_um,356541
