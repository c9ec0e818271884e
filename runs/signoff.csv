name,figure,value
beam,bench_beam_interval_cycles,5
beam,bench_beam_latency_cycles,10
beam,bench_bist_cycles,8195
beam,bench_downlink_window_end_ns,1.00056e+06
beam,bench_downlink_window_start_ns,929211
beam,bench_qr_interval_cycles,340
beam,bench_rotation_cells,2
beam,bench_uplink_window_end_ns,1.57819e+06
beam,bench_uplink_window_start_ns,1.50684e+06
beam,cell_area_um2,164662
beam,core_area_um2,296875
beam,die_area_um2,308720
beam,excepted_endpoints,2276
beam,exceptions,6
beam,hold_slack_ns,0.083145
beam,max_delays_ns,26.51
beam,period_ns,13.02
beam,power_mw,18.5883
beam,setup_slack_ns,0.948217
beam,synth_cells,27700
beam,timed_endpoints,6016
beam,wire_length_um,577090
combiner,bench_beam_interval_cycles,5
combiner,bench_beam_latency_cycles,10
combiner,bench_bist_cycles,8195
combiner,bench_downlink_window_end_ns,1.00056e+06
combiner,bench_downlink_window_start_ns,929211
combiner,bench_qr_interval_cycles,340
combiner,bench_rotation_cells,2
combiner,bench_uplink_window_end_ns,1.57819e+06
combiner,bench_uplink_window_start_ns,1.50684e+06
combiner,cell_area_um2,1.04512e+06
combiner,core_area_um2,5.90965e+06
combiner,die_area_um2,6.125e+06
combiner,excepted_endpoints,6504
combiner,exceptions,19
combiner,hold_slack_ns,0.004718
combiner,max_delays_ns,103.02
combiner,period_ns,13.02
combiner,power_mw,187.54
combiner,qr_interval_cell_cycles,680
combiner,setup_slack_ns,0.089413
combiner,synth_cells,76349
combiner,timed_endpoints,114850
combiner,wire_length_um,5.98456e+06
combiner_eco,bench_beam_interval_cycles,5
combiner_eco,bench_beam_latency_cycles,10
combiner_eco,bench_bist_cycles,8195
combiner_eco,bench_downlink_window_end_ns,1.00056e+06
combiner_eco,bench_downlink_window_start_ns,929211
combiner_eco,bench_qr_interval_cycles,340
combiner_eco,bench_rotation_cells,2
combiner_eco,bench_uplink_window_end_ns,1.57819e+06
combiner_eco,bench_uplink_window_start_ns,1.50684e+06
combiner_eco,cell_area_um2,1.04636e+06
combiner_eco,core_area_um2,5.90965e+06
combiner_eco,die_area_um2,6.125e+06
combiner_eco,excepted_endpoints,8624
combiner_eco,exceptions,19
combiner_eco,hold_slack_ns,0.009977
combiner_eco,max_delays_ns,103.02
combiner_eco,period_ns,13.02
combiner_eco,power_mw,187.63
combiner_eco,qr_interval_cell_cycles,680
combiner_eco,setup_slack_ns,0.097412
combiner_eco,synth_cells,76050
combiner_eco,timed_endpoints,114895
combiner_eco,wire_length_um,6.00048e+06
