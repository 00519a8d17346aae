name,figure,value
shrimp_mrn,bench_paired_pct,28
shrimp_mrn,bench_throughput_muops,4800
shrimp_mrn,cell_area_um2,8935.51
shrimp_mrn,core_area_um2,28702.8
shrimp_mrn,die_area_um2,30915
shrimp_mrn,excepted_endpoints,8
shrimp_mrn,exceptions,12
shrimp_mrn,hold_slack_ns,0.007877
shrimp_mrn,max_delays_ns,3.75
shrimp_mrn,period_ns,1.25
shrimp_mrn,power_mw,77.4515
shrimp_mrn,setup_slack_ns,0.004848
shrimp_mrn,synth_cells,49279
shrimp_mrn,timed_endpoints,34223
shrimp_mrn,wire_length_um,564684
shrimp_mrn-eco1,bench_paired_pct,28
shrimp_mrn-eco1,bench_throughput_muops,4800
shrimp_mrn-eco1,cell_area_um2,8939.8
shrimp_mrn-eco1,core_area_um2,28702.8
shrimp_mrn-eco1,die_area_um2,30915
shrimp_mrn-eco1,excepted_endpoints,8
shrimp_mrn-eco1,exceptions,12
shrimp_mrn-eco1,hold_slack_ns,0.007892
shrimp_mrn-eco1,max_delays_ns,3.75
shrimp_mrn-eco1,period_ns,1.25
shrimp_mrn-eco1,power_mw,77.4827
shrimp_mrn-eco1,setup_slack_ns,0.00433
shrimp_mrn-eco1,synth_cells,49491
shrimp_mrn-eco1,timed_endpoints,34231
shrimp_mrn-eco1,wire_length_um,566271
