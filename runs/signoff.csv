name,figure,value
pds,bench_decision_latency_cycles,11
pds,bench_header_mpps,850.3
pds,cell_area_um2,3773.55
pds,core_area_um2,82444.2
pds,die_area_um2,90181.4
pds,excepted_endpoints,386
pds,exceptions,9
pds,hold_slack_ns,0.003088
pds,max_delays_ns,7.352
pds,period_ns,1.176
pds,power_mw,187.892
pds,setup_slack_ns,0.010221
pds,synth_cells,14903
pds,timed_endpoints,27142
pds,wire_length_um,830564
pds_slice,bench_decision_latency_cycles,11
pds_slice,bench_header_mpps,850.3
pds_slice,cell_area_um2,4468.16
pds_slice,core_area_um2,11835.2
pds_slice,die_area_um2,12365.3
pds_slice,excepted_endpoints,0
pds_slice,exceptions,2
pds_slice,hold_slack_ns,0.008826
pds_slice,period_ns,1.176
pds_slice,power_mw,39.2301
pds_slice,setup_slack_ns,0.029455
pds_slice,synth_cells,22390
pds_slice,timed_endpoints,27294
pds_slice,wire_length_um,219953
