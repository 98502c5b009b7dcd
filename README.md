# Manama-EQ

Manama-EQ is the burst-mode Volterra equalizer of one 50G PON OLT upstream
port, in ASAP7 at 1.0368 GHz. Each cycle it takes one ADC word of 24 six-bit
samples and returns 24 five-bit soft decisions to the LDPC decoder, at 25G on
`rx_fast` or at 12.5G on `rx_slow`. Four hardened `eq_slice` partitions each
equalize six symbols with a linear feed-forward equalizer, neighbor-grouped
second-order Volterra terms and absolute-value terms. The top `manama_eq`
holds the sample window, a sign-error LMS engine that trains on each burst's
preamble, the burst sequencer, a per-ONU coefficient store of two 256x128
SRAMs and an AHB-Lite slave.

![routed manama_eq, run top_route](runs/top_route_final.png)

## Status

The design is **not signed off**. Both levels are routed with no router
violation, streamed to GDS and have had a whole sign-off run in `func_25g`,
`func_12g5` and `shift`, recorded in `runs/signoff.csv`; every miss stands in
`signoff/pending` with its figures. The slice's run passed 25 checks and
missed one (electrical, at two pins that its own ECO made). The top's run
ended `SIGNOFF OPEN`: 24 checks passed (DRC, LVS, routing, IR drop, power,
equivalence, gate-level simulation, crossings, SDC among them) and slack,
clocks, electrical, constrained and levels are open (run `top_route`,
second pass).

The layout figures below come from the build of commit 5e00669 (flow and
RTL), with the constraints and sign-off configuration of the commit that
lands them, and the runs named in the table (records in `runs/`). Earlier
figures of the slice (runs `slice_route`, `slice_signoff`) were measured on
a database whose wires OpenROAD's extraction had rewritten; run `slice_eco`
tells how that was found and mended.

RTL freeze is declared at commit bcaff6c. Later RTL changes need a reason
from a report, a review or a failing test. The last two changes before the
freeze came from runs: each slice lane registers its own copy of the delayed
coefficients (run `slice_clock_tree`), and the clock gate instantiates the
kit's ICG (run `slice_signoff`). No RTL changed after the freeze.

The first synthesis put every allowed tap count near twice the estimated
cell count, so the design uses three taps, the value nearest the estimate.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput, 25G | 24 symbols a cycle | 24.000 | bench `test=workload` |
| throughput, 12.5G | 24 symbols a cycle | 24.000 | bench `test=workload +rate=12g5` |
| latency, ADC word to soft decision | at most 12 cycles | 10 | bench `test=workload` |
| training convergence (R1) | mean error under a tenth of the first word's | 304 to 14 (0.046) over 400 words | model test, bench `test=training` |
| setup, slice, routed, with OCV | met in every mode and corner | func_25g +8.5 ps at SS, +179 ps at TT, +227 ps at FF; func_12g5 +82 ps and shift +76 ps at SS | `slice_eco` |
| hold, slice, routed | met in every mode and corner | +23 / +13 / +3 ps at SS / TT / FF in every mode | `slice_eco` |
| setup, top, routed | met in every mode and corner | func_25g +26.4 ps at SS, +207 ps at TT, +302 ps at FF; func_12g5 +56 ps and shift +75 ps at SS | `top_route` |
| hold, top, routed | met in every mode and corner | func +25 / +13 ps at SS / TT and **-28 ps at FF** (18 MAC input paths); **shift -108 / -94 / -86 ps** (113 to 202 endpoints) | `top_route` |
| slice utilization | 62% | 62.0% at floorplan, 66.7% routed | `slice_eco`, `scripts/check_floorplan.py` |
| top channels | at most 10 um | 1.35, 3.51 and 1.35 um, routed | `scripts/check_floorplan.py` |
| outline | about 3:2 | 289.3 x 194.9 um (1.48 to 1) | `top_placement` |
| SLVT share | at most 32% of cells | slice 23.2%, top 10.2%, routed | `scripts/slvt_share.py` |
| insertion delay, slice | at most 350 ps | **390.7 ps** at SS (reset synchronizer), mean 328.2 ps | `scripts/clock_tree.py` |
| skew, slice | at most 80 ps | 74.2 ps at SS | `scripts/clock_tree.py` |
| insertion delay, block pin to flop | at most 600 ps | **618.9 ps** at SS (a sequencer register), mean 465.0 ps | `scripts/clock_tree.py` |
| skew across the hierarchy at port registers | at most 100 ps | **102.8 ps** at SS in func_25g, **130.3 ps** in shift | `scripts/clock_tree.py` |
| layers | slice M1-M6, top to M7, M8-M9 power | slice routed on M2 to M6, top on M2 to M7 | `slice_eco`, `top_route` |
| static IR drop | slice 0.5%, top 1.5% | slice 0.24%, top 1.38% | `slice_eco`, `top_route` |
| power | - | slice 10.81 mW at TT, 2.30 mW of it in the clock tree; top 63.6 mW at TT, of which the SRAMs 55.1 mW as their views state and the top's clock trees 4.0 mW | `slice_eco`, `top_route` |
| rate switch | within 64 rx_slow cycles, no phase under 450 ps | routed slice and routed top: at most 4.1 cycles; shortest phase 457 ps at SS (the top's own mux, low) and 474 ps at FF | `scripts/rate_switch.py` |
| scan shift | every chain shifts | routed slice: 2 chains of 1,647 flops; routed top: 8 chains through 13 lockup latches; no wrong bit | `scripts/scan_shift.py` |
| reset, four-state | no control output unknown | routed slice and routed top: none unknown | `scripts/reset_sim.py` |
| cells, slice | about 28,000 | 51,165 synthesized, 52,963 routed | `slice_eco` |
| coverage, lines and branches | 90% | top 98.8% and 97.7%, slice 100% and 100% | `signoff` coverage |
| mutants | 26 of 30 and 14 of 20 | pass at both levels | `signoff` mutants |

Closed in this pass: the slice's routing, DRC and LVS misses (extraction had
rewritten the saved routes), the slice's shift hold (an exception into the
reset synchronizer's first stage, argued in the implementation manual, and
delay cells behind `scan_in`), its reset-synchronizer clock slew and port
buffers (an ECO on the routed slice), the top's detailed
route (the SRAMs on the track grid), the top's clock gates balanced by the
tree builder with trunks of their own to the slices, the top's repair after
the global route, and the own simulations and measurements across the
hierarchy on the routed top.

Open, with figures in `signoff/pending` and the run records:
- the slice's ECO puts the delay cells behind `scan_in[1]` at the pin, far
  from chain 1's first flop (577 ps of slew there);
- the slice's insertion delay (390.7 ps at the reset synchronizer against
  350 ps), and across the hierarchy 618.9 ps against 600 ps and a port
  register spread of 102.8 ps (130.3 ps in shift) against 100 ps;
- the top's hold: 18 MAC input paths at FF, and in shift 113 to 202
  endpoints, since the flow repairs hold in `func_25g` alone;
- the top's port register spread (171 ps against 48 ps in its own run) and
  one clock pin slew of 89 ps at TT;
- the top's `test_mode` net, unbuffered (1.5 ns of slew), and 13 ports
  that meet logic beside a hold buffer;
- the top's `scan_out` pins, which the slices hold low in the functional
  modes, count as unconstrained, since the slices' timing views carry no
  logic function (the flow's `check` stage stops on them too);
- flat timing across the hierarchy (both routed netlists, each copy's
  SPEF): setup met in every mode (+7.3 ps at SS in `func_25g`), hold missed
  at FF in the functional modes by 32.0 ps (10.5 ps on paths that cross
  the hierarchy) and in shift by 103.6 ps at SS (the top's own paths);
- the cell count, about twice the specification's estimate at every tap
  count (the locked size limit still holds).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, implementation, model, testbench, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | the project's simulation model of `fakeram_256x128` (plain write) |
| `model/` | bit-exact reference model and the generator of the bench vectors |
| `tests/cases/` | bench vectors generated by `model/gen_cases.py` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func_25g`, `func_12g5`, `shift`) |
| `flow/` | Tcl flow with Python helpers, per-level setup, floorplan, power grid, scan, clock, routing and ECO scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks and the tap-count bench script |
| `runs/` | run table and run records with layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses Yosys (with `read_slang`),
OpenROAD and OpenSTA, KLayout with the Python of `$PYTHON_EXE` (to stream
GDS), Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, used in place. Where the sign-off tool leaves something out,
the project's own scripts measure it (`make own-checks`).

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` with an empty HOME |
| `make ci` | the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice through global placement with its checks, and `signoff run --early` at both levels (about 40 minutes on this machine) |
| `make` | both levels to GDS, with reports, the slice's timing views and the floorplan checks |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |
| `make own-checks` | the project's own checks on the built results |
| `bash scripts/run_bench.sh 3 4 5 6 7` | the bench at every allowed `LINEAR_TAPS` |
| `make sweep` | synthesis of both levels at every allowed `LINEAR_TAPS` |
