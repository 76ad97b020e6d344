name,figure,value
wds_pc,bench_block_gbps,144
wds_pc,bench_cycles,3201
wds_pc,cell_area_um2,2157.08
wds_pc,core_area_um2,3020.98
wds_pc,die_area_um2,3279.92
wds_pc,excepted_endpoints,1964
wds_pc,exceptions,16
wds_pc,hold_slack_ns,0.004383
wds_pc,max_delays_ns,0.889
wds_pc,period_ns,0.889
wds_pc,power_mw,8.30236
wds_pc,setup_slack_ns,0.023972
wds_pc,synth_cells,9296
wds_pc,timed_endpoints,15316
wds_pc,wire_length_um,65413.1
wds_pc_10g,bench_block_gbps,144
wds_pc_10g,bench_cycles,3255
wds_pc_10g,cell_area_um2,2212.51
wds_pc_10g,core_area_um2,3085.71
wds_pc_10g,die_area_um2,3346.4
wds_pc_10g,excepted_endpoints,1970
wds_pc_10g,exceptions,16
wds_pc_10g,hold_slack_ns,0.003842
wds_pc_10g,max_delays_ns,0.8
wds_pc_10g,period_ns,0.8
wds_pc_10g,power_mw,9.28882
wds_pc_10g,setup_slack_ns,0.027381
wds_pc_10g,synth_cells,9404
wds_pc_10g,timed_endpoints,15552
wds_pc_10g,wire_length_um,66817.9
wds_pc_10g_22,bench_block_gbps,144
wds_pc_10g_22,bench_cycles,3255
wds_pc_10g_22,cell_area_um2,2146.54
wds_pc_10g_22,core_area_um2,3085.71
wds_pc_10g_22,die_area_um2,3346.4
wds_pc_10g_22,excepted_endpoints,1970
wds_pc_10g_22,exceptions,16
wds_pc_10g_22,hold_slack_ns,0.007964
wds_pc_10g_22,max_delays_ns,0.8
wds_pc_10g_22,period_ns,0.8
wds_pc_10g_22,power_mw,9.16672
wds_pc_10g_22,setup_slack_ns,0.024452
wds_pc_10g_22,synth_cells,9404
wds_pc_10g_22,timed_endpoints,15552
wds_pc_10g_22,wire_length_um,71115.4
wds_pc_10g_23,bench_block_gbps,144
wds_pc_10g_23,bench_cycles,3255
wds_pc_10g_23,cell_area_um2,2146.54
wds_pc_10g_23,core_area_um2,3085.71
wds_pc_10g_23,die_area_um2,3346.4
wds_pc_10g_23,excepted_endpoints,1970
wds_pc_10g_23,exceptions,16
wds_pc_10g_23,hold_slack_ns,0.00798
wds_pc_10g_23,max_delays_ns,0.8
wds_pc_10g_23,period_ns,0.8
wds_pc_10g_23,power_mw,9.10166
wds_pc_10g_23,setup_slack_ns,0.016784
wds_pc_10g_23,synth_cells,9404
wds_pc_10g_23,timed_endpoints,15552
wds_pc_10g_23,wire_length_um,71171.9
wds_pc_eco,bench_block_gbps,144
wds_pc_eco,bench_cycles,3201
wds_pc_eco,cell_area_um2,2157.87
wds_pc_eco,core_area_um2,3020.98
wds_pc_eco,die_area_um2,3279.92
wds_pc_eco,excepted_endpoints,1964
wds_pc_eco,exceptions,16
wds_pc_eco,hold_slack_ns,0.004282
wds_pc_eco,max_delays_ns,0.889
wds_pc_eco,period_ns,0.889
wds_pc_eco,power_mw,8.30318
wds_pc_eco,setup_slack_ns,0.023972
wds_pc_eco,synth_cells,9437
wds_pc_eco,timed_endpoints,15316
wds_pc_eco,wire_length_um,65461.3
wds_pc_eco2,bench_block_gbps,144
wds_pc_eco2,bench_cycles,3201
wds_pc_eco2,cell_area_um2,2158.13
wds_pc_eco2,core_area_um2,3020.98
wds_pc_eco2,die_area_um2,3279.92
wds_pc_eco2,excepted_endpoints,1964
wds_pc_eco2,exceptions,16
wds_pc_eco2,hold_slack_ns,0.00421
wds_pc_eco2,max_delays_ns,0.889
wds_pc_eco2,period_ns,0.889
wds_pc_eco2,power_mw,8.30338
wds_pc_eco2,setup_slack_ns,0.023972
wds_pc_eco2,synth_cells,9454
wds_pc_eco2,timed_endpoints,15316
wds_pc_eco2,wire_length_um,65485.2
wds_pc_eco3,bench_block_gbps,144
wds_pc_eco3,bench_cycles,3201
wds_pc_eco3,cell_area_um2,2158.83
wds_pc_eco3,core_area_um2,3020.98
wds_pc_eco3,die_area_um2,3279.92
wds_pc_eco3,excepted_endpoints,1970
wds_pc_eco3,exceptions,16
wds_pc_eco3,hold_slack_ns,0.004356
wds_pc_eco3,max_delays_ns,0.889
wds_pc_eco3,period_ns,0.889
wds_pc_eco3,power_mw,8.30797
wds_pc_eco3,setup_slack_ns,0.023877
wds_pc_eco3,synth_cells,9290
wds_pc_eco3,timed_endpoints,15322
wds_pc_eco3,wire_length_um,65515
wds_pc_eco4,bench_block_gbps,144
wds_pc_eco4,bench_cycles,3201
wds_pc_eco4,cell_area_um2,2159.05
wds_pc_eco4,core_area_um2,3020.98
wds_pc_eco4,die_area_um2,3279.92
wds_pc_eco4,excepted_endpoints,1970
wds_pc_eco4,exceptions,16
wds_pc_eco4,hold_slack_ns,0.004088
wds_pc_eco4,max_delays_ns,0.889
wds_pc_eco4,period_ns,0.889
wds_pc_eco4,power_mw,8.3083
wds_pc_eco4,setup_slack_ns,0.023877
wds_pc_eco4,synth_cells,9290
wds_pc_eco4,timed_endpoints,15328
wds_pc_eco4,wire_length_um,65524.2
wds_top,bench_block_gbps,144
wds_top,bench_cycles,3201
wds_top,cell_area_um2,2210.95
wds_top,core_area_um2,67359.6
wds_top,die_area_um2,68565.7
wds_top,excepted_endpoints,1442
wds_top,exceptions,16
wds_top,hold_slack_ns,-0.125938
wds_top,max_delays_ns,0.889
wds_top,period_ns,0.889
wds_top,power_mw,98.67
wds_top,setup_slack_ns,-0.181987
wds_top,synth_cells,11094
wds_top,timed_endpoints,23856
wds_top,wire_length_um,561022
wds_top_10g,bench_block_gbps,144
wds_top_10g,bench_cycles,3255
wds_top_10g,block_gbps_10g,160
wds_top_10g,cell_area_um2,2162.86
wds_top_10g,core_area_um2,67359.6
wds_top_10g,die_area_um2,68565.7
wds_top_10g,excepted_endpoints,1442
wds_top_10g,exceptions,16
wds_top_10g,hold_slack_ns,-0.111883
wds_top_10g,max_delays_ns,0.8
wds_top_10g,period_ns,0.8
wds_top_10g,power_mw,108.2
wds_top_10g,setup_slack_ns,-0.159422
wds_top_10g,synth_cells,11043
wds_top_10g,timed_endpoints,23856
wds_top_10g,wire_length_um,554242
wds_top_10g_22,bench_block_gbps,144
wds_top_10g_22,bench_cycles,3255
wds_top_10g_22,block_gbps_10g,160
wds_top_10g_22,cell_area_um2,2175.32
wds_top_10g_22,core_area_um2,67359.6
wds_top_10g_22,die_area_um2,68565.7
wds_top_10g_22,excepted_endpoints,1442
wds_top_10g_22,exceptions,16
wds_top_10g_22,hold_slack_ns,-0.104604
wds_top_10g_22,max_delays_ns,0.8
wds_top_10g_22,period_ns,0.8
wds_top_10g_22,power_mw,110.839
wds_top_10g_22,setup_slack_ns,-0.153495
wds_top_10g_22,synth_cells,11043
wds_top_10g_22,timed_endpoints,23856
wds_top_10g_22,wire_length_um,563421
wds_top_10g_23,bench_block_gbps,144
wds_top_10g_23,bench_cycles,3255
wds_top_10g_23,block_gbps_10g,160
wds_top_10g_23,cell_area_um2,2170.01
wds_top_10g_23,core_area_um2,67359.6
wds_top_10g_23,die_area_um2,68565.7
wds_top_10g_23,excepted_endpoints,1442
wds_top_10g_23,exceptions,16
wds_top_10g_23,hold_slack_ns,-0.099564
wds_top_10g_23,max_delays_ns,0.8
wds_top_10g_23,period_ns,0.8
wds_top_10g_23,power_mw,78.9705
wds_top_10g_23,setup_slack_ns,-0.179806
wds_top_10g_23,synth_cells,11369
wds_top_10g_23,timed_endpoints,23888
wds_top_10g_23,wire_length_um,523575
wds_top_10g_24,bench_block_gbps,144
wds_top_10g_24,bench_cycles,3255
wds_top_10g_24,block_gbps_10g,160
wds_top_10g_24,cell_area_um2,2499.08
wds_top_10g_24,core_area_um2,67359.6
wds_top_10g_24,die_area_um2,68565.7
wds_top_10g_24,excepted_endpoints,1442
wds_top_10g_24,exceptions,16
wds_top_10g_24,hold_slack_ns,-0.099841
wds_top_10g_24,max_delays_ns,0.8
wds_top_10g_24,period_ns,0.8
wds_top_10g_24,power_mw,78.4929
wds_top_10g_24,setup_slack_ns,-0.181379
wds_top_10g_24,synth_cells,15212
wds_top_10g_24,timed_endpoints,23888
wds_top_10g_24,wire_length_um,525121
wds_top_eco,bench_block_gbps,144
wds_top_eco,bench_cycles,3201
wds_top_eco,cell_area_um2,2210.95
wds_top_eco,core_area_um2,67359.6
wds_top_eco,die_area_um2,68565.7
wds_top_eco,excepted_endpoints,1442
wds_top_eco,exceptions,16
wds_top_eco,hold_slack_ns,-0.126008
wds_top_eco,max_delays_ns,0.889
wds_top_eco,period_ns,0.889
wds_top_eco,power_mw,98.6733
wds_top_eco,setup_slack_ns,-0.183346
wds_top_eco,synth_cells,11094
wds_top_eco,timed_endpoints,23856
wds_top_eco,wire_length_um,561022
wds_top_eco2,bench_block_gbps,144
wds_top_eco2,bench_cycles,3201
wds_top_eco2,cell_area_um2,2210.95
wds_top_eco2,core_area_um2,67359.6
wds_top_eco2,die_area_um2,68565.7
wds_top_eco2,excepted_endpoints,1442
wds_top_eco2,exceptions,16
wds_top_eco2,hold_slack_ns,-0.126008
wds_top_eco2,max_delays_ns,0.889
wds_top_eco2,period_ns,0.889
wds_top_eco2,power_mw,98.6741
wds_top_eco2,setup_slack_ns,-0.183344
wds_top_eco2,synth_cells,11094
wds_top_eco2,timed_endpoints,23856
wds_top_eco2,wire_length_um,561022
wds_top_eco3,bench_block_gbps,144
wds_top_eco3,bench_cycles,3201
wds_top_eco3,cell_area_um2,2210.95
wds_top_eco3,core_area_um2,67359.6
wds_top_eco3,die_area_um2,68565.7
wds_top_eco3,excepted_endpoints,1442
wds_top_eco3,exceptions,16
wds_top_eco3,hold_slack_ns,-0.125995
wds_top_eco3,max_delays_ns,0.889
wds_top_eco3,period_ns,0.889
wds_top_eco3,power_mw,98.6925
wds_top_eco3,setup_slack_ns,-0.182674
wds_top_eco3,synth_cells,11094
wds_top_eco3,timed_endpoints,23856
wds_top_eco3,wire_length_um,561022
wds_top_eco4,bench_block_gbps,144
wds_top_eco4,bench_cycles,3201
wds_top_eco4,cell_area_um2,2210.95
wds_top_eco4,core_area_um2,67359.6
wds_top_eco4,die_area_um2,68565.7
wds_top_eco4,excepted_endpoints,1442
wds_top_eco4,exceptions,16
wds_top_eco4,hold_slack_ns,-0.125999
wds_top_eco4,max_delays_ns,0.889
wds_top_eco4,period_ns,0.889
wds_top_eco4,power_mw,98.6938
wds_top_eco4,setup_slack_ns,-0.182738
wds_top_eco4,synth_cells,11094
wds_top_eco4,timed_endpoints,23856
wds_top_eco4,wire_length_um,561022
