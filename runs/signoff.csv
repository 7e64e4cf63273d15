name,figure,value
rxbf_partition,bench_cycles,16624
rxbf_partition,bench_power_from_ns,83398
rxbf_partition,bench_power_to_ns,110362
rxbf_partition,cell_area_um2,600169
rxbf_partition,core_area_um2,1.0795e+06
rxbf_partition,die_area_um2,1.09953e+06
rxbf_partition,excepted_endpoints,0
rxbf_partition,exceptions,2
rxbf_partition,hold_slack_ns,0.058635
rxbf_partition,period_ns,6.666
rxbf_partition,power_mw,30.1989
rxbf_partition,setup_slack_ns,0.534052
rxbf_partition,synth_cells,33168
rxbf_partition,timed_endpoints,32766
rxbf_partition,wire_length_um,1.5752e+06
rxbf_partition_b,bench_cycles,16624
rxbf_partition_b,bench_power_from_ns,83398
rxbf_partition_b,bench_power_to_ns,110362
rxbf_partition_b,cell_area_um2,601116
rxbf_partition_b,core_area_um2,1.08209e+06
rxbf_partition_b,die_area_um2,1.09992e+06
rxbf_partition_b,excepted_endpoints,0
rxbf_partition_b,exceptions,2
rxbf_partition_b,hold_slack_ns,0.057622
rxbf_partition_b,period_ns,6.666
rxbf_partition_b,power_mw,29.54
rxbf_partition_b,setup_slack_ns,0.252049
rxbf_partition_b,synth_cells,33168
rxbf_partition_b,timed_endpoints,32766
rxbf_partition_b,wire_length_um,1.58595e+06
rxbf_top,bench_beam_samples_per_kcycle,667
rxbf_top,bench_cascade_latency_cycles,3
rxbf_top,bench_power_from_ns,98443
rxbf_top,bench_power_to_ns,125361
rxbf_top,cell_area_um2,172631
rxbf_top,core_area_um2,5.48848e+06
rxbf_top,die_area_um2,5.74783e+06
rxbf_top,die_aspect_ratio,1.58995
rxbf_top,excepted_endpoints,22
rxbf_top,exceptions,7
rxbf_top,hold_slack_ns,0.073507
rxbf_top,max_delays_ns,3.333
rxbf_top,period_ns,6.666
rxbf_top,power_mw,129.242
rxbf_top,setup_slack_ns,0.538989
rxbf_top,synth_cells,6090
rxbf_top,timed_endpoints,11203
rxbf_top,wire_length_um,993352
rxbf_top_b,bench_beam_samples_per_kcycle,667
rxbf_top_b,bench_cascade_latency_cycles,3
rxbf_top_b,bench_power_from_ns,98443
rxbf_top_b,bench_power_to_ns,125361
rxbf_top_b,cell_area_um2,201068
rxbf_top_b,core_area_um2,5.17535e+06
rxbf_top_b,die_area_um2,5.43836e+06
rxbf_top_b,die_aspect_ratio,1.58523
rxbf_top_b,excepted_endpoints,22
rxbf_top_b,exceptions,7
rxbf_top_b,hold_slack_ns,0.086379
rxbf_top_b,max_delays_ns,3.333
rxbf_top_b,period_ns,6.666
rxbf_top_b,power_mw,130.113
rxbf_top_b,setup_slack_ns,-0.136247
rxbf_top_b,synth_cells,6105
rxbf_top_b,timed_endpoints,11209
rxbf_top_b,wire_length_um,1.84174e+06
rxbf_top_eco1,bench_beam_samples_per_kcycle,667
rxbf_top_eco1,bench_cascade_latency_cycles,3
rxbf_top_eco1,bench_power_from_ns,98443
rxbf_top_eco1,bench_power_to_ns,125361
rxbf_top_eco1,cell_area_um2,172631
rxbf_top_eco1,core_area_um2,5.48848e+06
rxbf_top_eco1,die_area_um2,5.74783e+06
rxbf_top_eco1,die_aspect_ratio,1.58995
rxbf_top_eco1,excepted_endpoints,22
rxbf_top_eco1,exceptions,7
rxbf_top_eco1,hold_slack_ns,0.073507
rxbf_top_eco1,max_delays_ns,3.333
rxbf_top_eco1,period_ns,6.666
rxbf_top_eco1,power_mw,129.245
rxbf_top_eco1,setup_slack_ns,0.538989
rxbf_top_eco1,synth_cells,6281
rxbf_top_eco1,timed_endpoints,11209
rxbf_top_eco1,wire_length_um,997396
rxbf_top_eco2,bench_beam_samples_per_kcycle,667
rxbf_top_eco2,bench_cascade_latency_cycles,3
rxbf_top_eco2,bench_power_from_ns,98443
rxbf_top_eco2,bench_power_to_ns,125361
rxbf_top_eco2,cell_area_um2,172631
rxbf_top_eco2,core_area_um2,5.48848e+06
rxbf_top_eco2,die_area_um2,5.74783e+06
rxbf_top_eco2,die_aspect_ratio,1.58995
rxbf_top_eco2,excepted_endpoints,24
rxbf_top_eco2,exceptions,7
rxbf_top_eco2,hold_slack_ns,0.073467
rxbf_top_eco2,max_delays_ns,3.333
rxbf_top_eco2,period_ns,6.666
rxbf_top_eco2,power_mw,129.25
rxbf_top_eco2,setup_slack_ns,0.331076
rxbf_top_eco2,synth_cells,6107
rxbf_top_eco2,timed_endpoints,11210
rxbf_top_eco2,wire_length_um,1.00301e+06
rxbf_top_eco3,bench_beam_samples_per_kcycle,667
rxbf_top_eco3,bench_cascade_latency_cycles,3
rxbf_top_eco3,bench_power_from_ns,98443
rxbf_top_eco3,bench_power_to_ns,125361
rxbf_top_eco3,cell_area_um2,172631
rxbf_top_eco3,core_area_um2,5.48848e+06
rxbf_top_eco3,die_area_um2,5.74783e+06
rxbf_top_eco3,die_aspect_ratio,1.58995
rxbf_top_eco3,excepted_endpoints,32
rxbf_top_eco3,exceptions,8
rxbf_top_eco3,hold_slack_ns,0.073531
rxbf_top_eco3,max_delays_ns,3.333
rxbf_top_eco3,period_ns,6.666
rxbf_top_eco3,power_mw,129.262
rxbf_top_eco3,setup_slack_ns,0.184304
rxbf_top_eco3,synth_cells,6099
rxbf_top_eco3,timed_endpoints,11222
rxbf_top_eco3,wire_length_um,1.01511e+06
