# velvetleaf_ime_lanes2, the two-lane derivative of velvetleaf_ime: the same
# design with LANES = 2 in an outline of its own; one flat block; times in ns
kind = "block"
kit = "asap7"

# planned size 36,000 placed cells (the released 54,108 less two lanes and
# one key-pipe pair), set at twice that because synthesis settings alone
# move the count by half
cells = 72000

[limits]
ir_drop_pct = 2.5

[routing]
# signals on M1 to M7; M8 and M9 carry the chip's power grid
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram7_64x256 = 3.0

# core clock 1.0625 GHz, APB clock 100 MHz, both shifted at 100 MHz in scan
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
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

# sustained read decryption, one 256-bit beat every two cycles: 17.0 GB/s,
# 99.6% of the peak of a pair of x16 channels at 4266 MT/s
[[goal]]
figure = "bench_throughput_gbps"
min = 17.0

# return beat at the south pins to its plaintext at the north pins
[[goal]]
figure = "bench_return_latency_cycles"
max = 13

# request at the north pins to the same request at the south pins
[[goal]]
figure = "bench_request_latency_cycles"
max = 3

# outline from the trial synthesis: 53% starting utilization of the
# scan-inserted cells and the seven macros gives a 2:1 die of
# 173.340 x 86.670 um around a core of 169.020 x 84.510 um
[[goal]]
figure = "die_area_um2"
min = 15022
max = 15024
