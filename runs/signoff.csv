name,figure,value
pds,bench_decision_latency_cycles,11
pds,bench_header_mpps,850.3
pds,cell_area_um2,3819.29
pds,core_area_um2,82444.2
pds,die_area_um2,90181.4
pds,excepted_endpoints,308
pds,exceptions,8
pds,hold_slack_ns,0.011627
pds,max_delays_ns,1.176
pds,period_ns,1.176
pds,power_mw,189.496
pds,setup_slack_ns,0.075861
pds,synth_cells,15135
pds,timed_endpoints,27500
pds,wire_length_um,802134
pds_1ghz,bench_decision_latency_cycles,11
pds_1ghz,bench_header_mpps,1000
pds_1ghz,bench_reclaim_header_mpps,986
pds_1ghz,bench_reclaim_lost_cycles,2
pds_1ghz,cell_area_um2,3873.53
pds_1ghz,core_area_um2,82444.2
pds_1ghz,die_area_um2,90181.4
pds_1ghz,excepted_endpoints,308
pds_1ghz,exceptions,8
pds_1ghz,hold_slack_ns,0.008455
pds_1ghz,max_delays_ns,1
pds_1ghz,period_ns,1
pds_1ghz,power_mw,221.138
pds_1ghz,setup_slack_ns,0.011632
pds_1ghz,synth_cells,15437
pds_1ghz,timed_endpoints,27500
pds_1ghz,wire_length_um,799878
pds_1ghz_spares,bench_decision_latency_cycles,11
pds_1ghz_spares,bench_header_mpps,1000
pds_1ghz_spares,bench_reclaim_header_mpps,986
pds_1ghz_spares,bench_reclaim_lost_cycles,2
pds_1ghz_spares,cell_area_um2,3926.76
pds_1ghz_spares,core_area_um2,82444.2
pds_1ghz_spares,die_area_um2,90181.4
pds_1ghz_spares,excepted_endpoints,308
pds_1ghz_spares,exceptions,8
pds_1ghz_spares,hold_slack_ns,0.011675
pds_1ghz_spares,max_delays_ns,1
pds_1ghz_spares,period_ns,1
pds_1ghz_spares,power_mw,221.404
pds_1ghz_spares,setup_slack_ns,0.01793
pds_1ghz_spares,synth_cells,15437
pds_1ghz_spares,timed_endpoints,27500
pds_1ghz_spares,wire_length_um,803115
pds_2_2,bench_decision_latency_cycles,11
pds_2_2,bench_header_mpps,1000
pds_2_2,bench_reclaim_header_mpps,985.9
pds_2_2,bench_reclaim_lost_cycles,2
pds_2_2,cell_area_um2,3926.1
pds_2_2,core_area_um2,82444.2
pds_2_2,die_area_um2,90181.4
pds_2_2,excepted_endpoints,316
pds_2_2,exceptions,8
pds_2_2,hold_slack_ns,0.011252
pds_2_2,max_delays_ns,1
pds_2_2,period_ns,1
pds_2_2,power_mw,222.862
pds_2_2,setup_slack_ns,0.024451
pds_2_2,synth_cells,15413
pds_2_2,timed_endpoints,27506
pds_2_2,wire_length_um,804214
pds_eco,bench_decision_latency_cycles,11
pds_eco,bench_header_mpps,850.3
pds_eco,bench_reclaim_header_mpps,837.6
pds_eco,bench_reclaim_lost_cycles,2
pds_eco,cell_area_um2,3819.29
pds_eco,core_area_um2,82444.2
pds_eco,die_area_um2,90181.4
pds_eco,excepted_endpoints,308
pds_eco,exceptions,8
pds_eco,hold_slack_ns,0.011627
pds_eco,max_delays_ns,1.176
pds_eco,period_ns,1.176
pds_eco,power_mw,189.545
pds_eco,setup_slack_ns,0.075861
pds_eco,synth_cells,15135
pds_eco,timed_endpoints,27500
pds_eco,wire_length_um,802134
pds_slice,bench_decision_latency_cycles,11
pds_slice,bench_header_mpps,850.3
pds_slice,cell_area_um2,4536.17
pds_slice,core_area_um2,11835.2
pds_slice,die_area_um2,12365.3
pds_slice,excepted_endpoints,0
pds_slice,exceptions,2
pds_slice,hold_slack_ns,0.009647
pds_slice,period_ns,1.176
pds_slice,power_mw,39.6442
pds_slice,setup_slack_ns,0.022981
pds_slice,synth_cells,24747
pds_slice,timed_endpoints,25780
pds_slice,wire_length_um,238352
pds_slice_1ghz,bench_decision_latency_cycles,11
pds_slice_1ghz,bench_header_mpps,1000
pds_slice_1ghz,bench_reclaim_header_mpps,986
pds_slice_1ghz,bench_reclaim_lost_cycles,2
pds_slice_1ghz,cell_area_um2,4539.69
pds_slice_1ghz,core_area_um2,11835.2
pds_slice_1ghz,die_area_um2,12365.3
pds_slice_1ghz,excepted_endpoints,0
pds_slice_1ghz,exceptions,2
pds_slice_1ghz,hold_slack_ns,0.00814
pds_slice_1ghz,period_ns,1
pds_slice_1ghz,power_mw,46.5817
pds_slice_1ghz,setup_slack_ns,0.015227
pds_slice_1ghz,synth_cells,25159
pds_slice_1ghz,timed_endpoints,25784
pds_slice_1ghz,wire_length_um,239695
pds_slice_1ghz_spares,bench_decision_latency_cycles,11
pds_slice_1ghz_spares,bench_header_mpps,1000
pds_slice_1ghz_spares,bench_reclaim_header_mpps,986
pds_slice_1ghz_spares,bench_reclaim_lost_cycles,2
pds_slice_1ghz_spares,cell_area_um2,4569.98
pds_slice_1ghz_spares,core_area_um2,11835.2
pds_slice_1ghz_spares,die_area_um2,12365.3
pds_slice_1ghz_spares,excepted_endpoints,0
pds_slice_1ghz_spares,exceptions,2
pds_slice_1ghz_spares,hold_slack_ns,0.007618
pds_slice_1ghz_spares,period_ns,1
pds_slice_1ghz_spares,power_mw,46.5845
pds_slice_1ghz_spares,setup_slack_ns,0.024707
pds_slice_1ghz_spares,synth_cells,25159
pds_slice_1ghz_spares,timed_endpoints,25784
pds_slice_1ghz_spares,wire_length_um,240131
pds_slice_1ghz_spares_trial,bench_decision_latency_cycles,11
pds_slice_1ghz_spares_trial,bench_header_mpps,1000
pds_slice_1ghz_spares_trial,bench_reclaim_header_mpps,986
pds_slice_1ghz_spares_trial,bench_reclaim_lost_cycles,2
pds_slice_1ghz_spares_trial,cell_area_um2,4569.98
pds_slice_1ghz_spares_trial,core_area_um2,11835.2
pds_slice_1ghz_spares_trial,die_area_um2,12365.3
pds_slice_1ghz_spares_trial,excepted_endpoints,0
pds_slice_1ghz_spares_trial,exceptions,2
pds_slice_1ghz_spares_trial,hold_slack_ns,0.007618
pds_slice_1ghz_spares_trial,period_ns,1
pds_slice_1ghz_spares_trial,power_mw,46.5845
pds_slice_1ghz_spares_trial,setup_slack_ns,0.024707
pds_slice_1ghz_spares_trial,synth_cells,25159
pds_slice_1ghz_spares_trial,timed_endpoints,25784
pds_slice_1ghz_spares_trial,wire_length_um,240141
pds_slice_2_2,bench_decision_latency_cycles,11
pds_slice_2_2,bench_header_mpps,1000
pds_slice_2_2,bench_reclaim_header_mpps,985.9
pds_slice_2_2,bench_reclaim_lost_cycles,2
pds_slice_2_2,cell_area_um2,4523.97
pds_slice_2_2,core_area_um2,11835.2
pds_slice_2_2,die_area_um2,12365.3
pds_slice_2_2,excepted_endpoints,0
pds_slice_2_2,exceptions,2
pds_slice_2_2,hold_slack_ns,0.002361
pds_slice_2_2,period_ns,1
pds_slice_2_2,power_mw,46.9604
pds_slice_2_2,setup_slack_ns,0.020083
pds_slice_2_2,synth_cells,25038
pds_slice_2_2,timed_endpoints,25788
pds_slice_2_2,wire_length_um,239617
pds_slice_eco,bench_decision_latency_cycles,11
pds_slice_eco,bench_header_mpps,850.3
pds_slice_eco,bench_reclaim_header_mpps,837.6
pds_slice_eco,bench_reclaim_lost_cycles,2
pds_slice_eco,cell_area_um2,4562.33
pds_slice_eco,core_area_um2,11835.2
pds_slice_eco,die_area_um2,12365.3
pds_slice_eco,excepted_endpoints,0
pds_slice_eco,exceptions,2
pds_slice_eco,hold_slack_ns,0.009334
pds_slice_eco,period_ns,1.176
pds_slice_eco,power_mw,39.6563
pds_slice_eco,setup_slack_ns,0.022199
pds_slice_eco,synth_cells,24928
pds_slice_eco,timed_endpoints,25784
pds_slice_eco,wire_length_um,242864
