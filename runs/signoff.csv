name,figure,value
lawu_jdd,bench_bits_per_cycle,2
lawu_jdd,bench_cycles,40778
lawu_jdd,cell_area_um2,21008.4
lawu_jdd,core_area_um2,53345.9
lawu_jdd,die_area_um2,55417.7
lawu_jdd,die_aspect,1.60041
lawu_jdd,excepted_endpoints,508
lawu_jdd,exceptions,18
lawu_jdd,hold_slack_ns,0.009965
lawu_jdd,max_delays_ns,13
lawu_jdd,period_ns,1
lawu_jdd,power_mw,132.309
lawu_jdd,setup_slack_ns,0.017689
lawu_jdd,standard_cell_power_mw,71.3169
lawu_jdd,synth_cells,105201
lawu_jdd,timed_endpoints,126096
lawu_jdd,wire_length_um,1.15143e+06
lawu_jdd_eco1,bench_bits_per_cycle,2
lawu_jdd_eco1,bench_cycles,40776
lawu_jdd_eco1,cell_area_um2,21216.3
lawu_jdd_eco1,core_area_um2,53281
lawu_jdd_eco1,die_area_um2,55351.4
lawu_jdd_eco1,die_aspect,1.59942
lawu_jdd_eco1,excepted_endpoints,508
lawu_jdd_eco1,exceptions,18
lawu_jdd_eco1,hold_slack_ns,0.000589
lawu_jdd_eco1,max_delays_ns,13
lawu_jdd_eco1,period_ns,1
lawu_jdd_eco1,power_mw,143.239
lawu_jdd_eco1,setup_slack_ns,0.009648
lawu_jdd_eco1,synth_cells,106503
lawu_jdd_eco1,timed_endpoints,121192
lawu_jdd_eco1,wire_length_um,1.11617e+06
