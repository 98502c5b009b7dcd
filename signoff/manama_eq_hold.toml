include = ["signoff/manama_eq.toml"]

# the start is release 1.1's routed top, through the link that the ECO's
# copy keeps to the base's build folder
[frozen]
start = "build/base/manama_eq/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_18_9"]
reason = "the TRAIN_CFG.hold register is the spare flop spare_18_9, which the change hangs on the ungated rx leaf clknet_leaf_139_rx_clk_regs as a new sink of the clock tree"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets of the mapping table (12 existing, 12 new), of which the leaf and
# the tie nets of the three spare groups used are part
[[goal]]
figure = "nets_rerouted"
max = 24
