kind = "block"
kit = "asap7"
cells = 36000                       # twice the top's own estimate of 18,000

[limits]
ir_drop_pct = 2.5                   # the top's share of the 3 % a rail; the tile holds 0.5 %

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 2.0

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

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["vin_*"]
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = ["pass_in*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["vout_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["pass_out*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["apb_*", "scan_*", "pix_rst_n"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_pixels_per_clock_per_row"
min = 2.0
