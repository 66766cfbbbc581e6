name,figure,value
ctu_bank,bench_headers_per_cycle,3.625
ctu_bank,bench_lookup_cycles_bank0,7
ctu_bank,bench_lookup_cycles_bank1,7
ctu_bank,bench_lookup_cycles_bank2,7
ctu_bank,bench_lookup_cycles_bank3,7
ctu_bank,bench_posted_rate_n2,0.5
ctu_bank,bench_workload_end_ns,5373.7
ctu_bank,bench_workload_start_ns,2544.7
ctu_bank,cell_area_um2,7162.76
ctu_bank,core_area_um2,15904.2
ctu_bank,die_area_um2,15974.4
ctu_bank,excepted_endpoints,0
ctu_bank,exceptions,2
ctu_bank,hold_slack_ns,0.004913
ctu_bank,period_ns,0.943
ctu_bank,power_mw,37.9615
ctu_bank,setup_slack_ns,0.00656
ctu_bank,synth_cells,47836
ctu_bank,timed_endpoints,29938
ctu_bank,wire_length_um,453840
