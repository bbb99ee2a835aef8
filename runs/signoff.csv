name,figure,value
bosham_ppu,bench_lane_latency_max,10
bosham_ppu,bench_lane_latency_min,10
bosham_ppu,bench_row_interval,3
bosham_ppu,bench_row_interval_with_fill,2.875
bosham_ppu,cell_area_um2,9296.6
bosham_ppu,core_area_um2,28897.3
bosham_ppu,die_area_um2,30415
bosham_ppu,excepted_endpoints,166
bosham_ppu,exceptions,11
bosham_ppu,hold_slack_ns,0.008429
bosham_ppu,lane_latency_spread,0
bosham_ppu,max_delays_ns,0.943
bosham_ppu,period_ns,0.943
bosham_ppu,power_mw,66.4462
bosham_ppu,setup_slack_ns,0.088488
bosham_ppu,synth_cells,51499
bosham_ppu,timed_endpoints,44784
bosham_ppu,wire_length_um,353390
bosham_ppu_eco,bench_lane_latency_max,10
bosham_ppu_eco,bench_lane_latency_min,10
bosham_ppu_eco,bench_row_interval,3
bosham_ppu_eco,bench_row_interval_with_fill,2.875
bosham_ppu_eco,cell_area_um2,9296.6
bosham_ppu_eco,core_area_um2,28897.3
bosham_ppu_eco,die_area_um2,30415
bosham_ppu_eco,excepted_endpoints,166
bosham_ppu_eco,exceptions,11
bosham_ppu_eco,hold_slack_ns,0.00844
bosham_ppu_eco,lane_latency_spread,0
bosham_ppu_eco,max_delays_ns,0.943
bosham_ppu_eco,period_ns,0.943
bosham_ppu_eco,power_mw,66.3062
bosham_ppu_eco,setup_slack_ns,0.044641
bosham_ppu_eco,synth_cells,51440
bosham_ppu_eco,timed_endpoints,44786
bosham_ppu_eco,wire_length_um,353701
