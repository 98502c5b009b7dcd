include = "signoff/manama_eq.limits.toml"
design = "design.json"

# rx_slow is divided from rx_fast's PLL outside the block
related_clocks = [["rx_fast", "rx_slow"]]

[files]
synth = "build/manama_eq/synth.v"
odb = "build/manama_eq/final.odb"
gds = "build/manama_eq/final.gds"

[[mode]]
name = "func_25g"
sdc = ["constraints/manama_eq/func_25g.sdc"]

[[mode]]
name = "func_12g5"
sdc = ["constraints/manama_eq/func_12g5.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manama_eq/shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "eq_slice"
lef = "build/eq_slice/abstract/eq_slice.lef"
gds = "build/eq_slice/final.gds"
lib = { slow = "build/eq_slice/abstract/eq_slice_ss.lib", typical = "build/eq_slice/abstract/eq_slice_tt.lib", fast = "build/eq_slice/abstract/eq_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched during placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top chain segment hands over to a slice chain or passes from the hclk tree to the rx tree"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave ignores the AHB-Lite burst and protection signals"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer, so the slave reads HTRANS[1] alone and synthesis drops HTRANS[0]"

# crossings
[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
to = ["u_slice_*.rx_rst_n"]
reason = "each slice takes the raw rx reset into its own two-flop reset synchronizer, which the slice's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["u_ahb*/rate_reg"]
to = ["u_slice_*.rate_sel"]
reason = "each slice brings RATE into both legs of its clock mux through two-flop synchronizers, which the slice's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["u_window*", "u_lms*", "u_ahb*"]
to = ["u_slice_*"]
modes = ["shift"]
reason = "the slices' timing views give their ports on the rx clocks alone, while in shift the slice registers run on scan_clk like the top's, and the slice's own sign-off times those ports on scan_clk"

[[crossing]]
scheme = "other"
from = ["u_slice_*"]
modes = ["shift"]
reason = "the slices' outputs, seen on the rx clocks through their timing views, are on scan_clk in shift like the top registers that take them"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "hresetn"]
modes = ["func_25g", "func_12g5"]
reason = "each raw reset reaches only two-flop synchronizers, on hclk and on the rx clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb*/req_reg", "u_ahb*/ack_reg"]
reason = "request and acknowledge of the hclk to rx handshake for configuration and store accesses"

[[crossing]]
scheme = "qualified"
from = ["u_ahb*/held_*", "u_ahb*/staging_reg*", "u_ahb*/result_reg*", "u_ahb*/failed_reg"]
reason = "address, data and result held by the sender while the request or the acknowledge is up"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync/u_sync/stage_reg[1]", "u_ahb*/events_pending_reg", "u_clock_mux/en_slow_reg", "u_slice_*.rate_ack"]
reason = "STATUS and interrupt levels from the rx side and the five rate acknowledges, each in a two-flop synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb*/rate_reg"]
reason = "RATE on hclk, brought into each leg of the top's clock mux by a two-flop synchronizer"
