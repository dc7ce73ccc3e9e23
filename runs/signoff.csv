name,figure,value
sgm,bench_cycles_per_region,256
sgm,cell_area_um2,8032.24
sgm,core_area_um2,33179.4
sgm,die_area_um2,34863.9
sgm,excepted_endpoints,774
sgm,exceptions,10
sgm,hold_slack_ns,0.000308
sgm,max_delays_ns,11.0416
sgm,period_ns,1.0416
sgm,power_mw,112.383
sgm,setup_slack_ns,0.096349
sgm,synth_cells,47251
sgm,timed_endpoints,53856
sgm,wire_length_um,394356
sgm_1100,bench_cycles_per_region,256
sgm_1100,cell_area_um2,8036.44
sgm_1100,core_area_um2,33179.4
sgm_1100,die_area_um2,34863.9
sgm_1100,excepted_endpoints,774
sgm_1100,exceptions,10
sgm_1100,hold_slack_ns,0.002322
sgm_1100,max_delays_ns,10.9091
sgm_1100,period_ns,0.9091
sgm_1100,power_mw,122.616
sgm_1100,setup_slack_ns,0.005277
sgm_1100,synth_cells,47251
sgm_1100,timed_endpoints,53856
sgm_1100,wire_length_um,394556
sgm_compact,bench_cycles_per_region,256
sgm_compact,cell_area_um2,8118.17
sgm_compact,core_area_um2,26712.2
sgm_compact,die_area_um2,28224.1
sgm_compact,excepted_endpoints,774
sgm_compact,exceptions,10
sgm_compact,hold_slack_ns,0.001381
sgm_compact,max_delays_ns,11.0416
sgm_compact,period_ns,1.0416
sgm_compact,power_mw,112.756
sgm_compact,setup_slack_ns,0.149479
sgm_compact,synth_cells,47251
sgm_compact,timed_endpoints,54138
sgm_compact,wire_length_um,392990
sgm_compact_reset,bench_cycles_per_region,256
sgm_compact_reset,cell_area_um2,8118.17
sgm_compact_reset,core_area_um2,26712.2
sgm_compact_reset,die_area_um2,28224.1
sgm_compact_reset,excepted_endpoints,776
sgm_compact_reset,exceptions,10
sgm_compact_reset,hold_slack_ns,0.001381
sgm_compact_reset,max_delays_ns,11.0416
sgm_compact_reset,period_ns,1.0416
sgm_compact_reset,power_mw,112.757
sgm_compact_reset,setup_slack_ns,0.149479
sgm_compact_reset,synth_cells,47466
sgm_compact_reset,timed_endpoints,54139
sgm_compact_reset,wire_length_um,393133
sgm_d16,bench_cycles_per_region,256
sgm_d16,cell_area_um2,6741.06
sgm_d16,core_area_um2,22499.9
sgm_d16,die_area_um2,23885.1
sgm_d16,excepted_endpoints,843
sgm_d16,exceptions,10
sgm_d16,hold_slack_ns,0.001281
sgm_d16,max_delays_ns,11.0416
sgm_d16,period_ns,1.0416
sgm_d16,power_mw,74.5601
sgm_d16,setup_slack_ns,0.163669
sgm_d16,synth_cells,39778
sgm_d16,timed_endpoints,48285
sgm_d16,wire_length_um,292219
sgm_d16_ghz,bench_cycles_per_region,256
sgm_d16_ghz,cell_area_um2,6741.76
sgm_d16_ghz,core_area_um2,22499.9
sgm_d16_ghz,die_area_um2,23885.1
sgm_d16_ghz,excepted_endpoints,843
sgm_d16_ghz,exceptions,10
sgm_d16_ghz,hold_slack_ns,0.002549
sgm_d16_ghz,max_delays_ns,11
sgm_d16_ghz,period_ns,1
sgm_d16_ghz,power_mw,76.2436
sgm_d16_ghz,setup_slack_ns,0.122069
sgm_d16_ghz,synth_cells,39778
sgm_d16_ghz,timed_endpoints,48285
sgm_d16_ghz,wire_length_um,292227
sgm_ghz,bench_cycles_per_region,256
sgm_ghz,cell_area_um2,8036.44
sgm_ghz,core_area_um2,33179.4
sgm_ghz,die_area_um2,34863.9
sgm_ghz,excepted_endpoints,774
sgm_ghz,exceptions,10
sgm_ghz,hold_slack_ns,0.001402
sgm_ghz,max_delays_ns,11
sgm_ghz,period_ns,1
sgm_ghz,power_mw,115.368
sgm_ghz,setup_slack_ns,0.054399
sgm_ghz,synth_cells,47251
sgm_ghz,timed_endpoints,53856
sgm_ghz,wire_length_um,394600
sgm_low_power,bench_cycles_per_region,256
sgm_low_power,cell_area_um2,7747.56
sgm_low_power,core_area_um2,33179.4
sgm_low_power,die_area_um2,34863.9
sgm_low_power,excepted_endpoints,841
sgm_low_power,exceptions,10
sgm_low_power,hold_slack_ns,0.001211
sgm_low_power,max_delays_ns,11.0416
sgm_low_power,period_ns,1.0416
sgm_low_power,power_mw,94.2652
sgm_low_power,setup_slack_ns,0.145799
sgm_low_power,synth_cells,46556
sgm_low_power,timed_endpoints,53998
sgm_low_power,wire_length_um,383341
sgm_low_power_ghz,bench_cycles_per_region,256
sgm_low_power_ghz,cell_area_um2,7750.77
sgm_low_power_ghz,core_area_um2,33179.4
sgm_low_power_ghz,die_area_um2,34863.9
sgm_low_power_ghz,excepted_endpoints,841
sgm_low_power_ghz,exceptions,10
sgm_low_power_ghz,hold_slack_ns,0.002219
sgm_low_power_ghz,max_delays_ns,11
sgm_low_power_ghz,period_ns,1
sgm_low_power_ghz,power_mw,96.493
sgm_low_power_ghz,setup_slack_ns,0.117898
sgm_low_power_ghz,synth_cells,46556
sgm_low_power_ghz,timed_endpoints,53998
sgm_low_power_ghz,wire_length_um,383416
sgm_tolerance,bench_cycles_per_region,256
sgm_tolerance,cell_area_um2,8044.22
sgm_tolerance,core_area_um2,33179.4
sgm_tolerance,die_area_um2,34863.9
sgm_tolerance,excepted_endpoints,776
sgm_tolerance,exceptions,10
sgm_tolerance,hold_slack_ns,0.0014
sgm_tolerance,max_delays_ns,11.0416
sgm_tolerance,period_ns,1.0416
sgm_tolerance,power_mw,112.414
sgm_tolerance,setup_slack_ns,0.002552
sgm_tolerance,synth_cells,47364
sgm_tolerance,timed_endpoints,53864
sgm_tolerance,wire_length_um,403317
