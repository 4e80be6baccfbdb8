kind = "block"
kit = "asap7"
cells = 54000                       # twice the tile's estimate of 27,000

[limits]
ir_drop_pct = 0.5                   # the tile's share of the 3 % a rail; the top holds 2.5 %

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 0.842
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_latency_cycles"
max = 15

[[goal]]
figure = "die_area_um2"
max = 2820                          # outline at 58 % utilization and 2:1, 37.530 x 75.060 um = 2,817.0 um2 at RTL freeze
