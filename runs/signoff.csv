name,figure,value
sgm,bench_cycles_per_region,256
sgm,cell_area_um2,7964.08
sgm,core_area_um2,33179.4
sgm,die_area_um2,34863.9
sgm,excepted_endpoints,771
sgm,exceptions,10
sgm,hold_slack_ns,0.001448
sgm,max_delays_ns,11.0416
sgm,period_ns,1.0416
sgm,power_mw,111.798
sgm,setup_slack_ns,0.113128
sgm,synth_cells,47701
sgm,timed_endpoints,53844
sgm,wire_length_um,376546
sgm_1100,bench_cycles_per_region,256
sgm_1100,cell_area_um2,7967.98
sgm_1100,core_area_um2,33179.4
sgm_1100,die_area_um2,34863.9
sgm_1100,excepted_endpoints,771
sgm_1100,exceptions,10
sgm_1100,hold_slack_ns,0.002447
sgm_1100,max_delays_ns,10.9091
sgm_1100,period_ns,0.9091
sgm_1100,power_mw,121.969
sgm_1100,setup_slack_ns,0.00561
sgm_1100,synth_cells,47701
sgm_1100,timed_endpoints,53844
sgm_1100,wire_length_um,376676
sgm_compact,bench_cycles_per_region,256
sgm_compact,cell_area_um2,8077.55
sgm_compact,core_area_um2,26712.2
sgm_compact,die_area_um2,28224.1
sgm_compact,excepted_endpoints,771
sgm_compact,exceptions,10
sgm_compact,hold_slack_ns,0.001656
sgm_compact,max_delays_ns,11.0416
sgm_compact,period_ns,1.0416
sgm_compact,power_mw,112.505
sgm_compact,setup_slack_ns,0.145625
sgm_compact,synth_cells,47701
sgm_compact,timed_endpoints,54120
sgm_compact,wire_length_um,398048
sgm_compact_reset,bench_cycles_per_region,256
sgm_compact_reset,cell_area_um2,8077.55
sgm_compact_reset,core_area_um2,26712.2
sgm_compact_reset,die_area_um2,28224.1
sgm_compact_reset,excepted_endpoints,775
sgm_compact_reset,exceptions,10
sgm_compact_reset,hold_slack_ns,0.001656
sgm_compact_reset,max_delays_ns,11.0416
sgm_compact_reset,period_ns,1.0416
sgm_compact_reset,power_mw,112.506
sgm_compact_reset,setup_slack_ns,0.145625
sgm_compact_reset,synth_cells,47650
sgm_compact_reset,timed_endpoints,54125
sgm_compact_reset,wire_length_um,398280
sgm_d16,bench_cycles_per_region,256
sgm_d16,cell_area_um2,6701.61
sgm_d16,core_area_um2,22499.9
sgm_d16,die_area_um2,23885.1
sgm_d16,excepted_endpoints,842
sgm_d16,exceptions,10
sgm_d16,hold_slack_ns,0.001512
sgm_d16,max_delays_ns,11.0416
sgm_d16,period_ns,1.0416
sgm_d16,power_mw,74.3007
sgm_d16,setup_slack_ns,0.117505
sgm_d16,synth_cells,39609
sgm_d16,timed_endpoints,48281
sgm_d16,wire_length_um,289038
sgm_d16_ghz,bench_cycles_per_region,256
sgm_d16_ghz,cell_area_um2,6701.84
sgm_d16_ghz,core_area_um2,22499.9
sgm_d16_ghz,die_area_um2,23885.1
sgm_d16_ghz,excepted_endpoints,842
sgm_d16_ghz,exceptions,10
sgm_d16_ghz,hold_slack_ns,0.001784
sgm_d16_ghz,max_delays_ns,11
sgm_d16_ghz,period_ns,1
sgm_d16_ghz,power_mw,75.9782
sgm_d16_ghz,setup_slack_ns,0.075905
sgm_d16_ghz,synth_cells,39609
sgm_d16_ghz,timed_endpoints,48281
sgm_d16_ghz,wire_length_um,289040
sgm_ghz,bench_cycles_per_region,256
sgm_ghz,cell_area_um2,7967.93
sgm_ghz,core_area_um2,33179.4
sgm_ghz,die_area_um2,34863.9
sgm_ghz,excepted_endpoints,771
sgm_ghz,exceptions,10
sgm_ghz,hold_slack_ns,0.00203
sgm_ghz,max_delays_ns,11
sgm_ghz,period_ns,1
sgm_ghz,power_mw,114.771
sgm_ghz,setup_slack_ns,0.071512
sgm_ghz,synth_cells,47701
sgm_ghz,timed_endpoints,53844
sgm_ghz,wire_length_um,376642
sgm_low_power,bench_cycles_per_region,256
sgm_low_power,cell_area_um2,7740.94
sgm_low_power,core_area_um2,33179.4
sgm_low_power,die_area_um2,34863.9
sgm_low_power,excepted_endpoints,838
sgm_low_power,exceptions,10
sgm_low_power,hold_slack_ns,0.001786
sgm_low_power,max_delays_ns,11.0416
sgm_low_power,period_ns,1.0416
sgm_low_power,power_mw,94.1254
sgm_low_power,setup_slack_ns,0.110994
sgm_low_power,synth_cells,46382
sgm_low_power,timed_endpoints,53986
sgm_low_power,wire_length_um,388485
sgm_low_power_ghz,bench_cycles_per_region,256
sgm_low_power_ghz,cell_area_um2,7741.64
sgm_low_power_ghz,core_area_um2,33179.4
sgm_low_power_ghz,die_area_um2,34863.9
sgm_low_power_ghz,excepted_endpoints,838
sgm_low_power_ghz,exceptions,10
sgm_low_power_ghz,hold_slack_ns,0.001692
sgm_low_power_ghz,max_delays_ns,11
sgm_low_power_ghz,period_ns,1
sgm_low_power_ghz,power_mw,96.3542
sgm_low_power_ghz,setup_slack_ns,0.069393
sgm_low_power_ghz,synth_cells,46382
sgm_low_power_ghz,timed_endpoints,53986
sgm_low_power_ghz,wire_length_um,388628
sgm_tolerance,bench_cycles_per_region,256
sgm_tolerance,cell_area_um2,7993.16
sgm_tolerance,core_area_um2,33179.4
sgm_tolerance,die_area_um2,34863.9
sgm_tolerance,excepted_endpoints,773
sgm_tolerance,exceptions,10
sgm_tolerance,hold_slack_ns,0.002208
sgm_tolerance,max_delays_ns,11.0416
sgm_tolerance,period_ns,1.0416
sgm_tolerance,power_mw,111.87
sgm_tolerance,setup_slack_ns,0.034717
sgm_tolerance,synth_cells,47648
sgm_tolerance,timed_endpoints,53852
sgm_tolerance,wire_length_um,385597
