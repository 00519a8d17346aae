name,figure,value
shrimp_mrn,bench_paired_pct,28
shrimp_mrn,bench_throughput_muops,4800
shrimp_mrn,cell_area_um2,8756.91
shrimp_mrn,core_area_um2,28702.8
shrimp_mrn,die_area_um2,30915
shrimp_mrn,excepted_endpoints,8
shrimp_mrn,exceptions,12
shrimp_mrn,hold_slack_ns,0.008456
shrimp_mrn,max_delays_ns,3.75
shrimp_mrn,period_ns,1.25
shrimp_mrn,power_mw,77.3953
shrimp_mrn,setup_slack_ns,0.030722
shrimp_mrn,synth_cells,49491
shrimp_mrn,timed_endpoints,34231
shrimp_mrn,wire_length_um,559086
