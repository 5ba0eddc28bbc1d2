# tinikling-otg: flat ASAP7 block, core clock 1.35 GHz at SS 0.63 V 100 C
kind = "block"
kit = "asap7"

# The specification estimates about 85,000 cells; the first synthesis gave
# about 109,000 at two lanes. The ceiling is twice the estimate, because
# synthesis settings alone move the count by half.
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Per-macro power at full activity, for the static IR analysis
[power.macro_mw]
fakeram_256x128 = 3.5
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.2
fakeregfile_128x64 = 2.5
fakeram_32x46 = 0.5

# Core clock in the functional and MBIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.022]

# Fabric clock, asynchronous to the core clock
[[timing.clock]]
name = ["hclk"]
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Pixel input, west edge; the frame fetch sits across the converter
[[timing.port]]
name = ["s_axis_pix_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# Vector output, east edge
[[timing.port]]
name = ["m_axis_vec_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# AHB-Lite slave and interrupt, fabric clock
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every port in scan shift, against the 10 ns tester clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Association: 128 tracks against 256 candidates in 128 x (256/L + 14) cycles
[[goal]]
figure = "assoc_margin_cycles"
value = "128 * (256 / bench_lanes + 14) - bench_assoc_cycles"
min = 0

# One track, from its state read to its claim, in at most 256/L + 14 cycles
[[goal]]
figure = "assoc_track_margin_cycles"
value = "256 / bench_lanes + 14 - bench_assoc_track_cycles"
min = 0

# Vectors are due 20,000 cycles after the candidate list closes
[[goal]]
figure = "bench_vector_latency_cycles"
max = 20000

# March C- on all 39 macros within the power-on self-test slot
[[goal]]
figure = "bench_mbist_cycles"
max = 16000

# Outline fixed at RTL freeze: 66% utilization in 3:2, core 298.08 x 198.72 um,
# die 302.40 x 203.04 um
[[goal]]
figure = "die_area_um2"
max = 61400
