kind = "block"
kit = "asap7"
cells = 28000                  # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.5              # top share of the 2% per rail

[routing]
top_layer = "M7"               # top signals to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.0 # each coefficient SRAM

# clock periods, by mode
[[timing.clock]]
name = "rx_fast"
modes = ["func_25g", "func_12g5", "shift"]
period_ns = 0.9645             # 1036.8 MHz

[[timing.clock]]
name = "rx_slow"
modes = ["func_25g", "func_12g5", "shift"]
period_ns = 1.929              # 518.4 MHz

[[timing.clock]]
name = "hclk"
modes = ["func_25g", "func_12g5", "shift"]
period_ns = 2.5                # 400 MHz

[[timing.clock]]
name = "scan_clk"
modes = ["func_25g", "func_12g5", "shift"]
period_ns = 10.0               # 100 MHz

# uncertainty by mode
[[timing.clock]]
name = "*"
modes = ["func_25g"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func_12g5"]
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.008, 0.300]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ADC, west
[[timing.port]]
name = "adc_*"
modes = ["func_25g"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "adc_*"
modes = ["func_12g5"]
input_ns = [0.0, 0.675]

# MAC burst control, north
[[timing.port]]
name = "mac_*"
modes = ["func_25g"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = "mac_*"
modes = ["func_12g5"]
input_ns = [0.0, 0.965]

# LDPC decoder, east
[[timing.port]]
name = "ldpc_*"
modes = ["func_25g"]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "ldpc_*"
modes = ["func_12g5"]
output_ns = [0.0, 0.870]

# AHB-Lite on hclk, north
[[timing.port]]
name = "ahb_*"
modes = ["func_25g", "func_12g5"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# scan shift, half the period each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# throughput in both rates and latency
[[goal]]
figure = "bench_symbols_per_cycle_25g"
min = 24.0

[[goal]]
figure = "bench_symbols_per_cycle_12g5"
min = 24.0

[[goal]]
figure = "bench_latency_cycles"
max = 12.0

# training loop: an error reaches the coefficient it updates within 8 cycles
[[goal]]
figure = "bench_training_loop_cycles"
max = 8.0

# outline, from the RTL freeze: four slices at 62% utilization, channels of
# at most 10 um, the window column and the east column with both SRAMs, at
# about 3:2 (57,868 um2 in the first full pass)
[[goal]]
figure = "die_area_um2"
max = 58500.0
