kind = "block"
kit = "asap7"
cells = 56000                  # twice the estimate of 28,000

[limits]
ir_drop_pct = 0.5              # slice share of the 2% per rail

[routing]
top_layer = "M6"               # slices route on M1 to M6
top_supply_layer = "M6"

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

# outline, from the RTL freeze: the slice's core at 62% utilization of its
# synthesized scan netlist, with the core margin (10,663 um2 in the first
# full pass)
[[goal]]
figure = "die_area_um2"
max = 10700.0
