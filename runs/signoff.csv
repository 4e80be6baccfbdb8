name,figure,value
cassiopeia_me,hold_slack_ns,-0.002752
cassiopeia_me,period_ns,0.842
cassiopeia_me,setup_slack_ns,0.092598
cassiopeia_me,synth_cells,50963
me_tile,bench_cycles,5000
me_tile,bench_latency_cycles,10
me_tile,bench_pixels_per_clock,1
me_tile,cell_area_um2,1539.23
me_tile,core_area_um2,2578.47
me_tile,die_area_um2,2817
me_tile,excepted_endpoints,0
me_tile,exceptions,1
me_tile,hold_slack_ns,0.018572
me_tile,period_ns,0.842
me_tile,power_mw,4.36545
me_tile,setup_slack_ns,0.082906
me_tile,synth_cells,8328
me_tile,timed_endpoints,6128
me_tile,wire_length_um,33215.2
