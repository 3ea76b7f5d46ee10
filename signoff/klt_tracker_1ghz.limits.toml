kind = "block"
kit = "asap7"
cells = 100000

[limits]
# 3% per rail at 1.25 times the measured power, and static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
# 4.0 and 2.5 mW at 900 MHz, scaled with the clock to 1.0 GHz
macro_mw.fakeram_256x64 = 4.45
macro_mw.fakeram7_256x32 = 2.78

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["tck"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.500]

[[timing.clock]]
name = ["*"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# ports
[[timing.port]]
name = ["desc_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["dma_*"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["res_*"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["reg_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput
[[goal]]
figure = "bench_iteration_cycles"
max = 240

[[goal]]
figure = "bench_load_stall_cycles"
max = 150

# the outline of release 1.0: die 242.028 x 160.920 um, 52% utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 38950
