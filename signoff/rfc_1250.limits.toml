# Kaduna-RFC 1.25 GHz speed grade: limits from the specification, with the root clock at 1.25 GHz

kind = "block"
kit = "asap7"

# planned size, as a ceiling at twice the 50,000-cell estimate
cells = 100000

# static drop on each rail
[limits]
ir_drop_pct = 3

# signals on M1 to M7, grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW for each SRAM macro at 1.125 GHz, scaled to 1.25 GHz
[power.macro_mw]
fakeram7_128x64 = 2.22
fakeram7_256x32 = 2.22
fakeram_256x64 = 2.22
fakeregfile_128x64 = 2.22
fakeram7_64x256 = 2.22

# functional clocks: the root at 1.25 GHz, the divided clocks at 625 and 312.5 MHz, HCLK unchanged
[[timing.clock]]
name = "CLK"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "DIV2"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "DIV4"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "HCLK"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift clock
[[timing.clock]]
name = "SCLK"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# AXI, fabric adjacent, on CLK: the same budgets as at 1.125 GHz
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.440]

# fetch port on DIV2
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.800]

# compressor port on DIV4
[[timing.port]]
name = "comp_*"
modes = ["func"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]

# AHB-Lite on HCLK
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

# throughput on header hits, 95% of 32 samples per DIV2 cycle
[[goal]]
figure = "bench_decode_samples_per_cycle"
min = 30.4

# compressor throughput, 95% of 16 samples per DIV4 cycle
[[goal]]
figure = "bench_compress_samples_per_cycle"
min = 15.2

# the outline of the block: one layout serves both grades
[[goal]]
figure = "die_area_um2"
max = 54000

# clock network power at the workload: the 7.5 mW of 1.125 GHz scaled to 1.25 GHz
[[goal]]
figure = "clock_power_mw"
max = 8.3

# power at the workload: the 62.5 mW of 1.125 GHz scaled to 1.25 GHz
[[goal]]
figure = "power_mw"
max = 69.4
