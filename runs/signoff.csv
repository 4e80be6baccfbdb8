name,figure,value
cassiopeia_me,bench_cycles,3492
cassiopeia_me,bench_pixels_per_clock_per_row,2
cassiopeia_me,cell_area_um2,10971.5
cassiopeia_me,core_area_um2,133165
cassiopeia_me,die_area_um2,136427
cassiopeia_me,excepted_endpoints,326
cassiopeia_me,exceptions,15
cassiopeia_me,hold_slack_ns,0.006592
cassiopeia_me,max_delays_ns,5.684
cassiopeia_me,period_ns,0.842
cassiopeia_me,power_mw,153.481
cassiopeia_me,setup_slack_ns,0.07803
cassiopeia_me,synth_cells,35942
cassiopeia_me,timed_endpoints,92918
cassiopeia_me,wire_length_um,1.07974e+06
cassiopeia_me_eco,bench_cycles,3492
cassiopeia_me_eco,bench_pixels_per_clock_per_row,2
cassiopeia_me_eco,cell_area_um2,10971.5
cassiopeia_me_eco,core_area_um2,133165
cassiopeia_me_eco,die_area_um2,136427
cassiopeia_me_eco,excepted_endpoints,326
cassiopeia_me_eco,exceptions,15
cassiopeia_me_eco,hold_slack_ns,0.006592
cassiopeia_me_eco,max_delays_ns,5.684
cassiopeia_me_eco,period_ns,0.842
cassiopeia_me_eco,power_mw,153.48
cassiopeia_me_eco,setup_slack_ns,0.07803
cassiopeia_me_eco,synth_cells,35919
cassiopeia_me_eco,timed_endpoints,93278
cassiopeia_me_eco,wire_length_um,1.0801e+06
cassiopeia_me_eco2,bench_cycles,3492
cassiopeia_me_eco2,bench_pixels_per_clock_per_row,2
cassiopeia_me_eco2,cell_area_um2,10971.5
cassiopeia_me_eco2,core_area_um2,133165
cassiopeia_me_eco2,die_area_um2,136427
cassiopeia_me_eco2,excepted_endpoints,330
cassiopeia_me_eco2,exceptions,17
cassiopeia_me_eco2,hold_slack_ns,0.006592
cassiopeia_me_eco2,max_delays_ns,5.684
cassiopeia_me_eco2,period_ns,0.842
cassiopeia_me_eco2,power_mw,153.48
cassiopeia_me_eco2,setup_slack_ns,0.07803
cassiopeia_me_eco2,synth_cells,35800
cassiopeia_me_eco2,timed_endpoints,93278
cassiopeia_me_eco2,wire_length_um,1.08021e+06
me_tile,bench_cycles,5000
me_tile,bench_latency_cycles,10
me_tile,bench_pixels_per_clock,1
me_tile,cell_area_um2,1554.11
me_tile,core_area_um2,2578.47
me_tile,die_area_um2,2817
me_tile,excepted_endpoints,0
me_tile,exceptions,1
me_tile,hold_slack_ns,0.016402
me_tile,period_ns,0.842
me_tile,power_mw,4.4302
me_tile,setup_slack_ns,0.068386
me_tile,synth_cells,8328
me_tile,timed_endpoints,6168
me_tile,wire_length_um,33256.3
