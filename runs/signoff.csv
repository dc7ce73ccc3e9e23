name,figure,value
sgm,bench_cycles_per_region,256
sgm,cell_area_um2,8053.31
sgm,core_area_um2,33179.4
sgm,die_area_um2,34863.9
sgm,excepted_endpoints,771
sgm,exceptions,10
sgm,hold_slack_ns,0.002423
sgm,max_delays_ns,11.0416
sgm,period_ns,1.0416
sgm,power_mw,111.982
sgm,setup_slack_ns,0.154777
sgm,synth_cells,47701
sgm,timed_endpoints,53844
sgm,wire_length_um,378378
