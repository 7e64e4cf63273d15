name,figure,value
rxbf_partition,bench_beam_samples_per_kcycle,667
rxbf_partition,bench_cascade_latency_cycles,3
rxbf_partition,bench_power_from_ns,98443
rxbf_partition,bench_power_to_ns,125361
rxbf_partition,cell_area_um2,591326
rxbf_partition,core_area_um2,1.08853e+06
rxbf_partition,die_area_um2,1.10865e+06
rxbf_partition,excepted_endpoints,0
rxbf_partition,exceptions,2
rxbf_partition,hold_slack_ns,0.055704
rxbf_partition,period_ns,6.666
rxbf_partition,power_mw,39.1906
rxbf_partition,setup_slack_ns,0.571843
rxbf_partition,synth_cells,32868
rxbf_partition,timed_endpoints,27502
rxbf_partition,wire_length_um,1.56543e+06
rxbf_top,bench_beam_samples_per_kcycle,667
rxbf_top,bench_cascade_latency_cycles,3
rxbf_top,bench_power_from_ns,98443
rxbf_top,bench_power_to_ns,125361
rxbf_top,cell_area_um2,165294
rxbf_top,core_area_um2,5.52874e+06
rxbf_top,die_area_um2,5.78901e+06
rxbf_top,die_aspect_ratio,1.58868
rxbf_top,excepted_endpoints,22
rxbf_top,exceptions,8
rxbf_top,hold_slack_ns,0.066817
rxbf_top,max_delays_ns,3.333
rxbf_top,period_ns,6.666
rxbf_top,power_mw,170.4
rxbf_top,setup_slack_ns,0.661634
rxbf_top,synth_cells,5957
rxbf_top,timed_endpoints,9471
rxbf_top,wire_length_um,956026
