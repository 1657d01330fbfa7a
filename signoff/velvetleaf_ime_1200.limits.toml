# velvetleaf_ime_1200, the 1.2 GHz speed grade of velvetleaf_ime:
# the same RTL, outline, macros and pins; one flat block; times in ns
kind = "block"
kit = "asap7"

# planned size 49,000 placed cells, set at twice that because
# synthesis settings alone move the count by half
cells = 98000

[limits]
ir_drop_pct = 2.5

[routing]
# signals on M1 to M7; M8 and M9 carry the chip's power grid
top_layer = "M7"
top_supply_layer = "M7"

# macro power of the specification, scaled with the clock (941 ps to 833 ps)
[power.macro_mw]
fakeregfile_128x64 = 2.26
fakeram7_64x256 = 3.39

# core clock 1.2 GHz, APB clock 100 MHz, both shifted at 100 MHz in scan
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# north edge, fabric across a channel
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# south edge, memory controller adjacent
[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# west edge, APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift, every port against its own 10 ns clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clock, reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained read decryption, one 256-bit beat a cycle: 38.4 GB/s,
# a pair of x16 LPDDR5X channels at 9600 MT/s
[[goal]]
figure = "bench_throughput_gbps"
min = 38.4

# return beat at the south pins to its plaintext at the north pins
[[goal]]
figure = "bench_return_latency_cycles"
max = 13

# request at the north pins to the same request at the south pins
[[goal]]
figure = "bench_request_latency_cycles"
max = 3

# outline at RTL freeze: 53% starting utilization gives a 2:1 die
# of 192.240 x 96.120 um around a core of 187.920 x 93.960 um
[[goal]]
figure = "die_area_um2"
min = 18477
max = 18479
