name,figure,value
rxbf_partition,bench_cycles,16624
rxbf_partition,bench_power_from_ns,83398
rxbf_partition,bench_power_to_ns,110362
rxbf_partition,cell_area_um2,594334
rxbf_partition,core_area_um2,1.0795e+06
rxbf_partition,die_area_um2,1.09953e+06
rxbf_partition,excepted_endpoints,0
rxbf_partition,exceptions,2
rxbf_partition,hold_slack_ns,0.042673
rxbf_partition,period_ns,6.666
rxbf_partition,power_mw,30.0624
rxbf_partition,setup_slack_ns,0.197924
rxbf_partition,synth_cells,33141
rxbf_partition,timed_endpoints,32598
rxbf_partition,wire_length_um,1.56387e+06
rxbf_top,bench_beam_samples_per_kcycle,667
rxbf_top,bench_cascade_latency_cycles,3
rxbf_top,bench_power_from_ns,98443
rxbf_top,bench_power_to_ns,125361
rxbf_top,cell_area_um2,164288
rxbf_top,core_area_um2,5.48848e+06
rxbf_top,die_area_um2,5.74783e+06
rxbf_top,die_aspect_ratio,1.58995
rxbf_top,excepted_endpoints,22
rxbf_top,exceptions,7
rxbf_top,hold_slack_ns,0.065186
rxbf_top,max_delays_ns,3.333
rxbf_top,period_ns,6.666
rxbf_top,power_mw,13.4922
rxbf_top,setup_slack_ns,0.722556
rxbf_top,synth_cells,5935
rxbf_top,timed_endpoints,11020
rxbf_top,wire_length_um,968842
