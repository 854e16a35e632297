name,figure,value
mdu,bench_cycles_per_macroblock,557
mdu,bench_worst_macroblock_cycles,807
mdu,cell_area_um2,3.00538e+06
mdu,core_area_um2,7.25815e+06
mdu,die_area_um2,7.49349e+06
mdu,excepted_endpoints,360
mdu,exceptions,14
mdu,hold_slack_ns,0.031276
mdu,max_delays_ns,47.142
mdu,period_ns,7.142
mdu,power_mw,240.789
mdu,setup_slack_ns,0.071826
mdu,synth_cells,309964
mdu,timed_endpoints,81128
mdu,wire_length_um,1.12062e+07
