kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # planned size about 31,000 cells; ceiling at twice that

# The 135 MHz grade is built for the production stepping from the start:
# 60 ps of hold uncertainty and a maximum transition of 0.75 ns.

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1, TopMetal2 is the chip's

[timing]
max_slew_ns = 0.75
max_delay_ns = 7.0             # crossings and asynchronous inputs, under one core period

# CLOCKS BY MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.407              # 135 MHz
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "clk_cmd"
modes = ["func"]
period_ns = 25.0               # 40 MHz, asynchronous to clk_core
uncertainty_ns = [0.06, 0.75]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 20.0               # 50 MHz scan shift
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "clk_cmd"
modes = ["shift"]
period_ns = 20.0               # 50 MHz scan shift
uncertainty_ns = [0.06, 0.75]

# PORT BUDGETS BY MODE
# Pixel lanes and output stream keep the base's share of the core period
# (39.6% and 45%), rounded up.
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 2.94]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.34]
output_ns = [0.0, 3.34]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

[[goal]]
figure = "bench_frame_cycles"
max = 8892

# OUTLINE
# The same strip as the 120 MHz design: 5,385.12 x 790.02 um of die.
[[goal]]
figure = "die_area_um2"
max = 4300000

[[goal]]
figure = "die_height_um"
max = 800
