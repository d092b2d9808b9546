name,figure,value
dms_tile,bench_cycles,5954
dms_tile,bench_hits_per_kcycle,4000
dms_tile,bench_workload_from_ns,1557
dms_tile,bench_workload_to_ns,4940
dms_tile,cell_area_um2,7417.47
dms_tile,core_area_um2,9745.16
dms_tile,die_area_um2,10221.2
dms_tile,excepted_endpoints,0
dms_tile,exceptions,2
dms_tile,hold_slack_ns,0.008905
dms_tile,period_ns,1
dms_tile,power_mw,20.318
dms_tile,setup_slack_ns,0.004297
dms_tile,synth_cells,39558
dms_tile,timed_endpoints,32374
dms_tile,wire_length_um,284925
