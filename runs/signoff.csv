name,figure,value
mdu,bench_cycles_per_macroblock,611
mdu,bench_worst_macroblock_cycles,679
mdu,cell_area_um2,3.15062e+06
mdu,core_area_um2,7.25815e+06
mdu,die_area_um2,7.49349e+06
mdu,excepted_endpoints,360
mdu,exceptions,14
mdu,hold_slack_ns,0.02884
mdu,max_delays_ns,47.142
mdu,period_ns,7.142
mdu,power_mw,259.95
mdu,setup_slack_ns,0.081471
mdu,synth_cells,325169
mdu,timed_endpoints,85908
mdu,wire_length_um,1.18967e+07
