name,figure,value
mdu,bench_cycles_per_macroblock,557
mdu,bench_worst_macroblock_cycles,807
mdu,cell_area_um2,3.0271e+06
mdu,core_area_um2,7.25815e+06
mdu,die_area_um2,7.49349e+06
mdu,excepted_endpoints,358
mdu,exceptions,14
mdu,hold_slack_ns,-0.07121
mdu,max_delays_ns,47.142
mdu,period_ns,7.142
mdu,power_mw,239.808
mdu,setup_slack_ns,-4.26855
mdu,synth_cells,310074
mdu,timed_endpoints,81139
mdu,wire_length_um,1.12068e+07
