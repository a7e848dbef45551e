name,figure,value
pds,bench_decision_latency_cycles,11
pds,bench_header_mpps,850.3
pds,cell_area_um2,3818.43
pds,core_area_um2,83185.3
pds,die_area_um2,90939.8
pds,excepted_endpoints,308
pds,exceptions,8
pds,hold_slack_ns,0.00638
pds,max_delays_ns,1.176
pds,period_ns,1.176
pds,power_mw,189.074
pds,setup_slack_ns,0.037747
pds,synth_cells,15135
pds,timed_endpoints,27500
pds,wire_length_um,795547
pds_slice,bench_decision_latency_cycles,11
pds_slice,bench_header_mpps,850.3
pds_slice,cell_area_um2,4515.27
pds_slice,core_area_um2,12091.8
pds_slice,die_area_um2,12622.7
pds_slice,excepted_endpoints,0
pds_slice,exceptions,2
pds_slice,hold_slack_ns,0.006587
pds_slice,period_ns,1.176
pds_slice,power_mw,39.7143
pds_slice,setup_slack_ns,0.04909
pds_slice,synth_cells,24592
pds_slice,timed_endpoints,25770
pds_slice,wire_length_um,242781
