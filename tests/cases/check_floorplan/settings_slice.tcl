set target_utilization 0.53
set routed_growth 1.15
set macro_halo 2.0
set min_channel_width 14.0
set signal_layers M2-M5
set clock_layers M4-M5
