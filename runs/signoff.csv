name,figure,value
mdu,bench_cycles_per_macroblock,635
mdu,bench_worst_macroblock_cycles,635
mdu,cell_area_um2,3.17288e+06
mdu,core_area_um2,7.25815e+06
mdu,die_area_um2,7.49349e+06
mdu,excepted_endpoints,360
mdu,exceptions,14
mdu,hold_slack_ns,-0.106595
mdu,max_delays_ns,47.142
mdu,period_ns,7.142
mdu,power_mw,256.132
mdu,setup_slack_ns,-1.10411
mdu,synth_cells,326641
mdu,timed_endpoints,84900
mdu,wire_length_um,1.18922e+07
