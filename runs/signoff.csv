name,figure,value
qrd_tile,bench_selection_cycles,10831
qrd_tile,cell_area_um2,4474.94
qrd_tile,core_area_um2,7539.61
qrd_tile,die_area_um2,7919.39
qrd_tile,excepted_endpoints,4
qrd_tile,exceptions,4
qrd_tile,hold_slack_ns,0.011928
qrd_tile,multicycles,3
qrd_tile,period_ns,0.8888
qrd_tile,power_mw,3.47549
qrd_tile,setup_slack_ns,0.006387
qrd_tile,synth_cells,30186
qrd_tile,timed_endpoints,15588
qrd_tile,wire_length_um,103173
rockling_qrd,bench_selection_cycles,10831
rockling_qrd,cell_area_um2,6454.54
rockling_qrd,core_area_um2,99952.1
rockling_qrd,die_area_um2,103817
rockling_qrd,excepted_endpoints,420
rockling_qrd,exceptions,11
rockling_qrd,hold_slack_ns,0.005809
rockling_qrd,max_delays_ns,0.8888
rockling_qrd,multicycles,3
rockling_qrd,own_power_mw,3.94373
rockling_qrd,period_ns,0.8888
rockling_qrd,power_mw,61.4044
rockling_qrd,setup_slack_ns,0.002883
rockling_qrd,synth_cells,39874
rockling_qrd,timed_endpoints,32428
rockling_qrd,wire_length_um,440091
rockling_qrd_eco,bench_selection_cycles,10831
rockling_qrd_eco,cell_area_um2,6528.14
rockling_qrd_eco,core_area_um2,99952.1
rockling_qrd_eco,die_area_um2,103817
rockling_qrd_eco,excepted_endpoints,548
rockling_qrd_eco,exceptions,11
rockling_qrd_eco,hold_slack_ns,0.005809
rockling_qrd_eco,max_delays_ns,0.8888
rockling_qrd_eco,multicycles,3
rockling_qrd_eco,own_power_mw,4.09785
rockling_qrd_eco,period_ns,0.8888
rockling_qrd_eco,power_mw,61.5579
rockling_qrd_eco,setup_slack_ns,0.0046
rockling_qrd_eco,synth_cells,40814
rockling_qrd_eco,timed_endpoints,32840
rockling_qrd_eco,wire_length_um,448045
