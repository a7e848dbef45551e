name,figure,value
pds,bench_decision_latency_cycles,11
pds,bench_header_mpps,850.3
pds,cell_area_um2,3791.53
pds,core_area_um2,83210
pds,die_area_um2,90965.8
pds,excepted_endpoints,308
pds,exceptions,8
pds,hold_slack_ns,0.014104
pds,max_delays_ns,1.176
pds,period_ns,1.176
pds,power_mw,190.134
pds,setup_slack_ns,0.071033
pds,synth_cells,15135
pds,timed_endpoints,27500
pds,wire_length_um,797609
pds_slice,bench_decision_latency_cycles,11
pds_slice,bench_header_mpps,850.3
pds_slice,cell_area_um2,4506.02
pds_slice,core_area_um2,12099.3
pds_slice,die_area_um2,12630.4
pds_slice,excepted_endpoints,0
pds_slice,exceptions,2
pds_slice,hold_slack_ns,0.007916
pds_slice,period_ns,1.176
pds_slice,power_mw,39.7868
pds_slice,setup_slack_ns,0.042325
pds_slice,synth_cells,24747
pds_slice,timed_endpoints,25780
pds_slice,wire_length_um,240976
