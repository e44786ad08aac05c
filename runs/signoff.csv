name,figure,value
chest_tile,bench_cycles,14506
chest_tile,bench_segment_cycles,3004
chest_tile,cell_area_um2,7677.23
chest_tile,core_area_um2,19522.7
chest_tile,die_area_um2,20143.5
chest_tile,excepted_endpoints,0
chest_tile,exceptions,4
chest_tile,hold_slack_ns,0.005409
chest_tile,period_ns,0.941
chest_tile,power_mw,78.5667
chest_tile,setup_slack_ns,0.010067
chest_tile,synth_cells,51422
chest_tile,timed_endpoints,31898
chest_tile,wire_length_um,332930
chest_top,bench_cycles,14506
chest_top,bench_segment_cycles,3004
chest_top,cell_area_um2,5486.37
chest_top,core_area_um2,214071
chest_top,die_area_um2,216257
chest_top,excepted_endpoints,0
chest_top,exceptions,4
chest_top,hold_slack_ns,0.001271
chest_top,period_ns,0.941
chest_top,power_mw,645.297
chest_top,setup_slack_ns,0
chest_top,synth_cells,32356
chest_top,timed_endpoints,23420
chest_top,wire_length_um,587532
