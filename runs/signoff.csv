name,figure,value
me_tile,bench_cycles,5000
me_tile,bench_latency_cycles,10
me_tile,bench_pixels_per_clock,1
me_tile,cell_area_um2,1523.19
me_tile,core_area_um2,2561.63
me_tile,die_area_um2,2798.18
me_tile,excepted_endpoints,0
me_tile,exceptions,1
me_tile,hold_slack_ns,0.012693
me_tile,period_ns,0.842
me_tile,power_mw,4.62499
me_tile,setup_slack_ns,0.087375
me_tile,synth_cells,8462
me_tile,timed_endpoints,6776
me_tile,wire_length_um,31064.9
