name,figure,value
shrimp_mrn,bench_paired_pct,34
shrimp_mrn,bench_throughput_muops,4800
shrimp_mrn,cell_area_um2,8697.67
shrimp_mrn,core_area_um2,28702.8
shrimp_mrn,die_area_um2,30915
shrimp_mrn,excepted_endpoints,20
shrimp_mrn,exceptions,14
shrimp_mrn,hold_slack_ns,0.007534
shrimp_mrn,max_delays_ns,13.75
shrimp_mrn,period_ns,1.25
shrimp_mrn,power_mw,77.328
shrimp_mrn,setup_slack_ns,0.046674
shrimp_mrn,synth_cells,49229
shrimp_mrn,timed_endpoints,34767
shrimp_mrn,wire_length_um,574907
