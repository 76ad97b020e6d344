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
