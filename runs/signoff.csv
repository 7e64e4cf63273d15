name,figure,value
rxbf_partition,bench_beam_samples_per_kcycle,667
rxbf_partition,bench_cascade_latency_cycles,3
rxbf_partition,bench_power_from_ns,98443
rxbf_partition,bench_power_to_ns,125361
rxbf_partition,cell_area_um2,586126
rxbf_partition,core_area_um2,1.08853e+06
rxbf_partition,die_area_um2,1.10865e+06
rxbf_partition,excepted_endpoints,0
rxbf_partition,exceptions,2
rxbf_partition,hold_slack_ns,0.05268
rxbf_partition,period_ns,6.666
rxbf_partition,power_mw,32.7182
rxbf_partition,setup_slack_ns,0.388147
rxbf_partition,synth_cells,32868
rxbf_partition,timed_endpoints,27506
rxbf_partition,wire_length_um,1.56583e+06
