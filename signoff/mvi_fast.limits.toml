# Beavertail-MVI, 1.1 GHz speed grade, flat block, ASAP7
# Same function, outline and pins as the 1.0 GHz releases
kind = "block"
kit = "asap7"
cells = 100000                        # planned size, corrected at trial synthesis (96,753)

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                      # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
corner = "SS"
# Read power at 1.1 GHz: the 1 GHz estimates scaled with the clock
macro_mw = { fakeram7_128x64 = 3.3, fakeram_256x128 = 4.4, fakeram7_64x256 = 5.5, fakeram7_2048x39 = 6.6 }

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909                     # 1.1 GHz
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# PORTS
[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ren_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pnl_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_line_subpixels_per_cycle"
min = 1.6

# The 1.0 GHz releases' outline, die 543.186 x 204.390 um, so that the grade
# drops into the same SoC floorplan
[[goal]]
figure = "die_area_um2"
max = 111022
