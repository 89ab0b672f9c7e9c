# Kaduna-RFC limits from the specification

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

# 2 mW for each SRAM macro
[power.macro_mw]
fakeram7_128x64 = 2.0
fakeram7_256x32 = 2.0
fakeram_256x64 = 2.0
fakeregfile_128x64 = 2.0
fakeram7_64x256 = 2.0

# functional clocks
[[timing.clock]]
name = "CLK"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "DIV2"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "DIV4"
modes = ["func"]
period_ns = 3.5556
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

# AXI, fabric adjacent, on CLK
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

# outline fixed at RTL freeze: the frozen netlist at 50% starting utilization, six times as wide as tall
[[goal]]
figure = "die_area_um2"
max = 54000

# clock network power at the workload: 10.1 mW with the tree of release 1.2, 6.6 mW with that of release 1.1
[[goal]]
figure = "clock_power_mw"
max = 7.5

# power at the workload, so that the clock network's saving is not spent elsewhere
[[goal]]
figure = "power_mw"
max = 62.5
