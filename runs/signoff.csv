name,figure,value
fdb_bank,bench_cycles,7000
fdb_bank,bench_latency_cycles,13
fdb_bank,bench_line_rate_end_ns,6187.09
fdb_bank,bench_line_rate_start_ns,1933.09
fdb_bank,bench_served_gbps,947.8
fdb_bank,cell_area_um2,4627.14
fdb_bank,core_area_um2,36303
fdb_bank,die_area_um2,37260
fdb_bank,excepted_endpoints,30
fdb_bank,exceptions,3
fdb_bank,hold_slack_ns,0.008909
fdb_bank,period_ns,0.709
fdb_bank,power_mw,92.5454
fdb_bank,setup_slack_ns,0.011072
fdb_bank,synth_cells,20951
fdb_bank,timed_endpoints,34164
fdb_bank,wire_length_um,473368
oregano_fdb,bench_cycles,7000
oregano_fdb,bench_latency_cycles,13
oregano_fdb,bench_line_rate_end_ns,6187.09
oregano_fdb,bench_line_rate_start_ns,1933.09
oregano_fdb,bench_served_gbps,947.8
oregano_fdb,cell_area_um2,12004.5
oregano_fdb,core_area_um2,431946
oregano_fdb,die_area_um2,432000
oregano_fdb,excepted_endpoints,49776
oregano_fdb,exceptions,15
oregano_fdb,hold_slack_ns,0.010316
oregano_fdb,max_delays_ns,10.709
oregano_fdb,period_ns,0.709
oregano_fdb,power_mw,772.887
oregano_fdb,setup_slack_ns,0.016753
oregano_fdb,synth_cells,53314
oregano_fdb,timed_endpoints,87456
oregano_fdb,wire_length_um,1.48897e+06
