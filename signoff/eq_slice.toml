include = "signoff/eq_slice.limits.toml"
design = "designs/eq_slice.json"

# rx_slow is divided from rx_fast's PLL outside the block
related_clocks = [["rx_fast", "rx_slow"]]

[files]
synth = "build/eq_slice/synth.v"
odb = "build/eq_slice/final.odb"
gds = "build/eq_slice/final.gds"

[[mode]]
name = "func_25g"
sdc = ["constraints/eq_slice/func_25g.sdc"]

[[mode]]
name = "func_12g5"
sdc = ["constraints/eq_slice/func_12g5.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_slice/shift.sdc"]

# the top's coefficient store, for the bench around the slice
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# port budgets, from the top's facing registers
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "win_*"
modes = ["func_25g"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "win_*"
modes = ["func_12g5"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "coef_value"
modes = ["func_25g"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "coef_value"
modes = ["func_12g5"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "train_*"
modes = ["func_25g"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "train_*"
modes = ["func_12g5"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "cfg_*"
modes = ["func_25g"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "cfg_*"
modes = ["func_12g5"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "soft_*"
modes = ["func_25g"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "soft_*"
modes = ["func_12g5"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "grad_*"
modes = ["func_25g"]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "grad_*"
modes = ["func_12g5"]
output_ns = [0.0, 0.500]

# scan shift, half the period each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched during placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func_25g", "func_12g5"]
reason = "the raw rx reset reaches only the slice's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer, so rx_rst_n is a plain input on scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "RATE on hclk, brought into each leg of the clock mux by a two-flop synchronizer"
